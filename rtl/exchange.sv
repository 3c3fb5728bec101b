// All-to-all sub-beam exchange between the tiles, three register stages with the phase multiplexer.
module exchange
  import fbf_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,     // first reset pipeline stage
  input  logic                         spectrum_done,  // beat 1 in the port register
  input  logic [TILES-1:0][XCHG_W-1:0] xout_data,
  output logic [TILES-1:0][XCHG_W-1:0] xin_data
);

  localparam int SUBBEAM_W = XCHG_W / LANES;
  localparam int PHASE_DELAY = 7;   // port register to the last stage before the phase copies

  // RESET STAGE 2
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // PHASE PIPELINE
  // The source stage holds phase 1 of a spectrum eight cycles after its beat 1 is in the port register. The phase
  // has one register for each destination tile, kept apart in synthesis, so that each selects 160 multiplexers.
  logic [PHASE_DELAY-1:0] spectrum_delay;
  logic [TILES-1:0]       phase;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spectrum_delay <= '0;
    end else begin
      spectrum_delay <= {spectrum_delay[PHASE_DELAY-2:0], spectrum_done};
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : g_phase_copy
    (* keep *) logic copy;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        copy <= 1'b0;
      end else begin
        copy <= spectrum_delay[PHASE_DELAY-1];
      end
    end

    assign phase[k] = copy;
  end

  // SOURCE STAGE
  logic [TILES-1:0][LANES-1:0][SUBBEAM_W-1:0] source;

  always_ff @(posedge core_clk) begin
    source <= xout_data;
  end

  // MIDDLE STAGE
  // Destination k, lane q takes lane k[2:0] of source q when the phase equals k[3], else of source 8 + q.
  logic [TILES-1:0][LANES-1:0][SUBBEAM_W-1:0] selected;
  logic [TILES-1:0][LANES-1:0][SUBBEAM_W-1:0] middle;

  for (genvar k = 0; k < TILES; k++) begin : g_destination
    localparam logic UPPER_HALF = 1'(k / LANES);

    for (genvar q = 0; q < LANES; q++) begin : g_lane
      assign selected[k][q] = (phase[k] == UPPER_HALF) ? source[q][k % LANES] : source[LANES+q][k % LANES];
    end
  end

  always_ff @(posedge core_clk) begin
    middle <= selected;
  end

  // DESTINATION STAGE
  logic [TILES-1:0][XCHG_W-1:0] destination;

  always_ff @(posedge core_clk) begin
    destination <= middle;
  end

  assign xin_data = destination;

endmodule
