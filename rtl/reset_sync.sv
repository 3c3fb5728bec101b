// Reset synchronizers for both clocks and the first core reset pipeline stage.
module reset_sync
  import fbf_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,
  output logic [TILES-1:0] tile_rst_n,
  output logic             input_rst_n,
  output logic             exchange_rst_n,
  output logic             drain_rst_n,
  output logic             ring_rst_n,      // core side of config_ring
  output logic             cfg_sync_rst_n   // every cfg_clk register
);

  logic core_sync_rst_n;

  // SYNCHRONIZERS
  synchronizer u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_rst_n)
  );

  synchronizer u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_sync_rst_n)
  );

  // FIRST PIPELINE STAGE
  // One copy per tile and per top unit, each in its own register so that synthesis cannot fold them into one.
  // Every unit registers its copy once more, so every core register leaves reset on the same edge.
  for (genvar k = 0; k < TILES; k++) begin : g_tile_copy
    (* keep *) logic copy;

    always_ff @(posedge core_clk) begin
      copy <= core_sync_rst_n;
    end

    assign tile_rst_n[k] = copy;
  end

  (* keep *) logic input_copy;
  (* keep *) logic exchange_copy;
  (* keep *) logic drain_copy;
  (* keep *) logic ring_copy;

  always_ff @(posedge core_clk) begin
    input_copy <= core_sync_rst_n;
    exchange_copy <= core_sync_rst_n;
    drain_copy <= core_sync_rst_n;
    ring_copy <= core_sync_rst_n;
  end

  assign input_rst_n = input_copy;
  assign exchange_rst_n = exchange_copy;
  assign drain_rst_n = drain_copy;
  assign ring_rst_n = ring_copy;

endmodule
