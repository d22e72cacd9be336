// Core reset synchronizer and every clock gate of detpost.
module detpost_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  input  logic in_load,
  input  logic root_en,
  input  logic sort_en,
  input  logic merge_en,
  input  logic post_en,
  input  logic ring_en,
  output logic clk_free,
  output logic clk_in,
  output logic clk_core,
  output logic clk_sort,
  output logic clk_merge,
  output logic clk_post,
  output logic clk_ring,
  output logic rst
);

  logic rst_n_sync;

  assign clk_free = core_clk;

  // CORE RESET
  sync_2ff u_rst_sync (
    .clk(clk_free),
    .d  (core_rst_n),
    .q  (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // CORE GATES
  // Every gate opens during reset so that the synchronous resets see edges.
  clock_gate u_gate_in (
    .clk        (clk_free),
    .enable     (in_load | rst),
    .test_enable(scan_en),
    .gated_clk  (clk_in)
  );

  clock_gate u_gate_root (
    .clk        (clk_free),
    .enable     (root_en | rst),
    .test_enable(scan_en),
    .gated_clk  (clk_core)
  );

  clock_gate u_gate_sort (
    .clk        (clk_core),
    .enable     (sort_en | rst),
    .test_enable(scan_en),
    .gated_clk  (clk_sort)
  );

  clock_gate u_gate_merge (
    .clk        (clk_core),
    .enable     (merge_en | rst),
    .test_enable(scan_en),
    .gated_clk  (clk_merge)
  );

  clock_gate u_gate_post (
    .clk        (clk_core),
    .enable     (post_en | rst),
    .test_enable(scan_en),
    .gated_clk  (clk_post)
  );

  // RING GATE
  clock_gate u_gate_ring (
    .clk        (ring_clk),
    .enable     (ring_en | ~ring_rst_n),
    .test_enable(scan_en),
    .gated_clk  (clk_ring)
  );

endmodule
