// Beamformer top with the sixteen tiles, the exchange, the drain and the configuration ring.
module fbf_top
  import fbf_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,
  input  logic                 in_valid,
  input  logic                 in_sob,
  input  logic                 in_eob,
  input  logic [CHANNEL_W-1:0] in_channel,
  input  logic [IN_DATA_W-1:0] in_data,
  output logic                 out_valid,
  output logic [OUT_W-1:0]     out_data,
  input  logic                 ring_en,
  input  logic                 ring_in,
  output logic                 ring_out,
  input  logic                 scan_en,
  input  logic [TILES-1:0]     scan_in,
  output logic [TILES-1:0]     scan_out,
  // The flow stitches the cfg_clk chain, so the RTL leaves scan_cfg_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_cfg_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 scan_cfg_out
);

  // RESETS
  logic [TILES-1:0] tile_rst_n;
  logic             input_rst_n;
  logic             exchange_rst_n;
  logic             drain_rst_n;
  logic             ring_rst_n;
  logic             cfg_sync_rst_n;

  reset_sync u_reset_sync (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .tile_rst_n     (tile_rst_n),
    .input_rst_n    (input_rst_n),
    .exchange_rst_n (exchange_rst_n),
    .drain_rst_n    (drain_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cfg_sync_rst_n (cfg_sync_rst_n)
  );

  // CONFIGURATION RING
  logic               loaded;
  logic [SHIFT_W-1:0] shadow_shift;
  logic [TALLY_W-1:0] images;
  logic [TALLY_W-1:0] discards;

  config_ring u_config_ring (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_sync_rst_n),
    .ring_en      (ring_en),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .core_clk     (core_clk),
    .core_rst_n   (ring_rst_n),
    .images       (images),
    .discards     (discards),
    .loaded       (loaded),
    .shadow_shift (shadow_shift)
  );

  // INPUT STAGE
  logic [TILES-1:0]                    sample_valid;
  logic [TILES-1:0]                    sample_sob;
  logic [TILES-1:0]                    sample_eob;
  logic [TILES-1:0][SAMPLE_DATA_W-1:0] sample_data;
  logic [TILES-1:0][SHIFT_W-1:0]       beam_shift;
  logic                                spectrum_done;
  logic                                image_start;
  logic [CHANNEL_W-1:0]                image_channel;
  logic [SHIFT_W-1:0]                  image_shift;
  logic [COUNT_W-1:0]                  image_count;

  input_stage u_input_stage (
    .core_clk      (core_clk),
    .core_rst_n    (input_rst_n),
    .in_valid      (in_valid),
    .in_sob        (in_sob),
    .in_eob        (in_eob),
    .in_channel    (in_channel),
    .in_data       (in_data),
    .loaded        (loaded),
    .shadow_shift  (shadow_shift),
    .sample_valid  (sample_valid),
    .sample_sob    (sample_sob),
    .sample_eob    (sample_eob),
    .sample_data   (sample_data),
    .beam_shift    (beam_shift),
    .spectrum_done (spectrum_done),
    .image_start   (image_start),
    .image_channel (image_channel),
    .image_shift   (image_shift),
    .image_count   (image_count),
    .images        (images),
    .discards      (discards)
  );

  // EXCHANGE
  logic [TILES-1:0][XCHG_W-1:0] xout_data;
  logic [TILES-1:0][XCHG_W-1:0] xin_data;

  exchange u_exchange (
    .core_clk      (core_clk),
    .core_rst_n    (exchange_rst_n),
    .spectrum_done (spectrum_done),
    .xout_data     (xout_data),
    .xin_data      (xin_data)
  );

  // TILES
  logic [TILES-1:0][ACC_W-1:0] drain_in;
  logic [TILES-1:0][ACC_W-1:0] drain_out;
  logic [ROWS-1:0]             drain_shift;
  logic [ROWS-1:0][ACC_W-1:0]  row_power;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    // The last tile chain ends open here because the flow links it into the top chain that ends at scan_out[k].
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] tile_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    if (k % 4 == 0) begin : g_west
      assign drain_in[k] = '0;
    end else begin : g_chain
      assign drain_in[k] = drain_out[k-1];
    end

    fbf_tile u_tile (
      .core_clk     (core_clk),
      .core_rst_n   (tile_rst_n[k]),
      .sample_valid (sample_valid[k]),
      .sample_sob   (sample_sob[k]),
      .sample_eob   (sample_eob[k]),
      .sample_data  (sample_data[k]),
      .xout_data    (xout_data[k]),
      .xin_data     (xin_data[k]),
      .drain_in     (drain_in[k]),
      .drain_shift  (drain_shift[k/4]),
      .drain_out    (drain_out[k]),
      .beam_shift   (beam_shift[k]),
      .tile_pos     (4'(k)),
      .scan_en      (scan_en),
      .scan_in      ({tile_scan_out[2:0], scan_in[k]}),
      .scan_out     (tile_scan_out)
    );
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    assign row_power[r] = drain_out[4*r+3];
  end

  // IMAGE DRAIN
  image_drain u_image_drain (
    .core_clk      (core_clk),
    .core_rst_n    (drain_rst_n),
    .image_start   (image_start),
    .image_channel (image_channel),
    .image_shift   (image_shift),
    .image_count   (image_count),
    .row_power     (row_power),
    .drain_shift   (drain_shift),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // SCAN OUTPUTS
  assign scan_out = '0;
  assign scan_cfg_out = 1'b0;

endmodule
