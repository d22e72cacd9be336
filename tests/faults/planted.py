import os
import sys
from pathlib import Path


def fail(message):
    print(f"{Path(sys.argv[0]).name}: {message}")
    sys.exit(1)


# A fault is planted only in a copy whose build folder lies inside it. The
# main tree's build is a link to the signed-off layout, which must stay whole.
def built_file(relative):
    root = Path.cwd().resolve()
    path = Path(relative)
    if not path.resolve().is_relative_to(root):
        fail(f"{relative} lies outside {root}, so it is not a copy")
    if not path.is_file():
        fail(f"missing {relative}")
    return path


# A script damages the file that its first argument names, or its own default.
def argument(default):
    return sys.argv[1] if len(sys.argv) > 1 else default


# The damaged file is written beside the original and renamed over it, which
# leaves a file that the copy shares by a hard link untouched.
def replace(path, data):
    temporary = path.with_name(path.name + ".fault")
    if isinstance(data, str):
        temporary.write_text(data)
    else:
        temporary.write_bytes(data)
    os.replace(temporary, path)
