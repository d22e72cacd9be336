// Register ring, hold register and the configuration handshake into the core.
module detpost_ring
  import detpost_pkg::*;
(
  input  logic ring_clk,
  input  logic clk_ring,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_capture,
  output logic ring_out,
  output logic ring_en,
  input  logic clk_free,
  input  logic clk_core,
  input  logic rst,
  output logic [CFG_BITS-1:0] stage_cfg,
  output logic req_sync,
  output logic ack
);

  logic [CHAIN_BITS-1:0] chain;
  logic [CFG_BITS-1:0] hold;
  logic req;
  logic refused;
  logic ack_sync;
  logic busy;
  logic update_taken;
  logic update_refused;

  // COMMANDS
  assign busy = req | ack_sync;
  assign update_taken = ring_rst_n & ~ring_capture & ring_update & ~busy;
  assign update_refused = ring_rst_n & ~ring_capture & ring_update & busy;
  assign ring_en = ring_shift | ring_update | ring_capture | ~ring_rst_n | busy;
  assign ring_out = chain[0];

  // CHAIN
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      chain <= {3'b000, cfg_reset()};
    end else if (ring_capture) begin
      chain <= {1'b0, busy, refused, hold};
    end else if (ring_shift && !ring_update) begin
      chain <= {ring_in, chain[CHAIN_BITS-1:1]};
    end
  end

  // HOLD REGISTER
  // A reset that finds req high leaves hold alone for that edge, because the
  // core may still copy it until its synchronized req falls.
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      if (!req) begin
        hold <= cfg_reset();
      end
    end else if (update_taken) begin
      hold <= chain[CFG_BITS-1:0];
    end
  end

  // REQUEST AND STATUS
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (update_taken) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (ring_capture) begin
      refused <= 1'b0;
    end else if (update_refused) begin
      refused <= 1'b1;
    end
  end

  // Runs on the ungated ring clock so that it follows ack while the ring is quiet.
  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  // CORE SIDE
  sync_2ff u_req_sync (
    .clk(clk_free),
    .d  (req),
    .q  (req_sync)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Qualified crossing: hold is stable while req_sync is high.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      stage_cfg <= cfg_reset();
    end else if (req_sync && !ack) begin
      stage_cfg <= hold;
    end
  end

endmodule
