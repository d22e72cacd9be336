#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from collections import deque
from dataclasses import dataclass, field

import detpost_model as model

DECISION_LATENCY = 7
ROW_BOXES = 4
FLOP_ROWS = 2
MAX_KEPT = 256


def rows_for(kept):
    return max(1, -(-kept // ROW_BOXES))


@dataclass
class Step:
    cycle: int
    candidate: object
    row: object
    macro_read: bool
    flushed_row: object
    decided: object
    kept: bool
    rows_held: int


@dataclass
class Schedule:
    cycles: int = 0
    kept: int = 0
    max_rows_held: int = 0
    worst_cycle: int = 0
    steps: list = field(default_factory=list)


class RowOverflow(AssertionError):
    pass


def simulate(keep, flop_rows=FLOP_ROWS, trace=False):
    """Run the NMS bank and kept-row buffer over one frame.

    keep[i] is the decision of candidate i. A decision at cycle d is seen by a
    candidate that issues at d + 1 or later, and a row that fills at d can be
    written to the macros from d + 1.
    """
    schedule = Schedule()
    cycle = 0
    upcoming = 0
    bank = None
    pending = {}
    kept = 0
    flushed = 0
    waiting = deque()
    partial = 0
    stopped = False

    while True:
        # ISSUE
        if bank is None and not stopped and upcoming < len(keep):
            bank = (upcoming, cycle, kept, rows_for(kept))
            upcoming += 1

        # BANK READ
        macro_read = False
        row = None
        if bank is not None:
            row = cycle - bank[1]
            stored_rows = -(-bank[2] // ROW_BOXES)
            macro_read = row < stored_rows and row < flushed

        # FLUSH
        flushed_row = None
        if not macro_read and waiting:
            flushed_row = waiting.popleft()
            flushed += 1

        # DECISION
        decided = pending.pop(cycle, None)
        was_kept = False
        if decided is not None and keep[decided] and kept < MAX_KEPT:
            was_kept = True
            kept += 1
            partial += 1
            if partial == ROW_BOXES:
                waiting.append(kept // ROW_BOXES - 1)
                partial = 0
            stopped = kept == MAX_KEPT

        held = len(waiting) + (partial > 0)
        if held > schedule.max_rows_held:
            schedule.max_rows_held = held
            schedule.worst_cycle = cycle
        if trace:
            schedule.steps.append(Step(cycle, None if bank is None else bank[0], row,
                                       macro_read, flushed_row, decided, was_kept, held))
        if held > flop_rows:
            raise RowOverflow(f"cycle {cycle}: {held} kept rows in flip-flops, "
                              f"{len(waiting)} full and waiting")

        # RETIRE
        if bank is not None and row == bank[3] - 1:
            pending[cycle + DECISION_LATENCY] = bank[0]
            bank = None

        cycle += 1
        if bank is None and not pending and (stopped or upcoming == len(keep)):
            break

    schedule.cycles = cycle
    schedule.kept = kept
    return schedule


def rate_cycles(keep):
    """Bank cycles of the 2nd to last decided candidate, with kept counted over earlier ones."""
    total = 0
    kept = 0
    for index, flag in enumerate(keep):
        if index:
            total += rows_for(kept)
        kept += flag
    return total


# KEEP PATTERNS

def review_pattern(length=40):
    """Keeps at candidates 0 to 2, a suppression, then keeps at the decisions in cycles 11 to 16 and on."""
    return [True, True, True, False] + [True] * (length - 4)


def random_pattern(generator, length):
    probability = generator.choice((0.1, 0.3, 0.5, 0.7, 0.9, 1.0, generator.random()))
    return [generator.random() < probability for _ in range(length)]


def print_trace(schedule, first, last):
    print("cycle  candidate  row  macro  flush  decided  kept  rows")
    for step in schedule.steps[first:last + 1]:
        print(f"{step.cycle:5}  {'-' if step.candidate is None else step.candidate:>9}  "
              f"{'-' if step.row is None else step.row:>3}  {'read' if step.macro_read else '-':>5}  "
              f"{'-' if step.flushed_row is None else step.flushed_row:>5}  "
              f"{'-' if step.decided is None else step.decided:>7}  {'yes' if step.kept else '-':>4}  "
              f"{step.rows_held:4}")


def check_patterns(flop_rows, prefix_length, runs, length, seed):
    largest = 0

    for bits in itertools.product((False, True), repeat=prefix_length):
        largest = max(largest, simulate(list(bits), flop_rows).max_rows_held)
    print(f"every keep pattern of {prefix_length} candidates: at most {largest} rows held")

    generator = random.Random(seed)
    worst = 0
    for _ in range(runs):
        worst = max(worst, simulate(random_pattern(generator, length), flop_rows).max_rows_held)
    print(f"{runs} random patterns of {length} candidates (seed {seed}): at most {worst} rows held")
    return max(largest, worst)


def main():
    parser = argparse.ArgumentParser(
        description="Cycle model of the NMS bank and the kept-row flip-flop buffer. Without "
                    "--beats it traces the design review's keep pattern, runs every short keep "
                    "pattern and random ones, and fails if more rows than --flop-rows are needed. "
                    "With --beats it prints, for each frame, the bank cycles from the 2nd to the "
                    "last decided candidate.")
    parser.add_argument("--flop-rows", type=int, default=FLOP_ROWS,
                        help="kept rows the flip-flop buffer holds (default %(default)s)")
    parser.add_argument("--prefix", type=int, default=16,
                        help="length of the exhaustive keep patterns (default %(default)s)")
    parser.add_argument("--runs", type=int, default=300, help="random patterns (default %(default)s)")
    parser.add_argument("--length", type=int, default=1024,
                        help="candidates in a random pattern (default %(default)s)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default %(default)s)")
    parser.add_argument("--cfg", help="chain word file for --beats; reset values if omitted")
    parser.add_argument("--beats", help="beat file; print the figure of every frame in it")
    args = parser.parse_args()

    if args.beats:
        cfg = model.read_cfg(args.cfg) if args.cfg else model.Config()
        for index, result in enumerate(model.run_frames(cfg, model.read_beats(args.beats))):
            schedule = simulate(result.keep, args.flop_rows)
            print(f"frame {index}: candidates {len(result.candidates)} decided {len(result.keep)} "
                  f"kept {schedule.kept} nms_excess_cycles {rate_cycles(result.keep)} "
                  f"rows_held {schedule.max_rows_held}")
        return 0

    try:
        review = simulate(review_pattern(), args.flop_rows, trace=True)
        print_trace(review, 9, 24)
        print(f"review pattern: at most {review.max_rows_held} rows held (cycle {review.worst_cycle})")
        largest = check_patterns(args.flop_rows, args.prefix, args.runs, args.length, args.seed)
    except RowOverflow as error:
        print(f"FAIL {error}")
        return 1
    print(f"largest number of kept rows held: {max(largest, review.max_rows_held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
