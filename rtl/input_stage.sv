// West-edge port registers, burst rules and the markers and shift sent to the tiles.
module input_stage
  import fbf_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,      // first reset pipeline stage
  input  logic                                in_valid,
  input  logic                                in_sob,
  input  logic                                in_eob,
  input  logic [CHANNEL_W-1:0]                in_channel,
  input  logic [IN_DATA_W-1:0]                in_data,
  input  logic                                loaded,
  input  logic [SHIFT_W-1:0]                  shadow_shift,
  output logic [TILES-1:0]                    sample_valid,
  output logic [TILES-1:0]                    sample_sob,
  output logic [TILES-1:0]                    sample_eob,
  output logic [TILES-1:0][SAMPLE_DATA_W-1:0] sample_data,
  output logic [TILES-1:0][SHIFT_W-1:0]       beam_shift,
  output logic                                spectrum_done,   // beat 1 in the port register
  output logic                                image_start,     // closing beat of an image in the port register
  output logic [CHANNEL_W-1:0]                image_channel,
  output logic [SHIFT_W-1:0]                  image_shift,
  output logic [COUNT_W-1:0]                  image_count,
  output logic [TALLY_W-1:0]                  images,
  output logic [TALLY_W-1:0]                  discards
);

  // RESET STAGE 2
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // BURST STATE
  logic                 burst_open;
  logic                 beat_one;      // the next beat of an open burst is beat 1
  logic [COUNT_W-1:0]   spectra;       // spectra completed in the open burst
  logic                 long_enough;
  logic [CHANNEL_W-1:0] channel;

  assign long_enough = spectra >= COUNT_W'(MIN_SPECTRA - 1);

  // PORT DECODE
  // Only these few gates sit between the ports and the first registers, to keep within the input budget.
  logic sob_beat;
  logic sob_accepted;
  logic sob_ignored;
  logic burst_beat;
  logic spectrum_end;
  logic burst_close;
  logic image_end;

  assign sob_beat = in_valid & in_sob;
  assign sob_accepted = sob_beat & loaded;
  assign sob_ignored = sob_beat & ~loaded;
  assign burst_beat = in_valid & ~in_sob & burst_open;
  assign spectrum_end = burst_beat & beat_one;
  assign burst_close = spectrum_end & in_eob;
  assign image_end = burst_close & long_enough;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      beat_one <= 1'b0;
      spectra <= '0;
    end else begin
      if (sob_beat) begin
        burst_open <= loaded;
      end else if (burst_close) begin
        burst_open <= 1'b0;
      end

      if (sob_accepted) begin
        beat_one <= 1'b1;
      end else if (burst_beat) begin
        beat_one <= ~beat_one;
      end

      if (sob_accepted) begin
        spectra <= '0;
      end else if (spectrum_end && spectra != '1) begin
        spectra <= spectra + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sob_accepted) begin
      channel <= in_channel;
    end
  end

  // MARKERS AND ACTIVE SHIFT
  // One copy for each tile row, each in its own register so that synthesis keeps them apart and no register
  // drives more than four tiles.
  logic [ROWS-1:0]              row_valid;
  logic [ROWS-1:0]              row_sob;
  logic [ROWS-1:0]              row_eob;
  logic [ROWS-1:0][SHIFT_W-1:0] row_shift;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_copy
    (* keep *) logic               valid;
    (* keep *) logic               sob;
    (* keep *) logic               eob;
    (* keep *) logic [SHIFT_W-1:0] shift;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        sob <= 1'b0;
        eob <= 1'b0;
        shift <= '0;
      end else begin
        valid <= sob_accepted | burst_beat;
        sob <= sob_accepted;
        eob <= image_end;
        if (sob_accepted) begin
          shift <= shadow_shift;
        end
      end
    end

    assign row_valid[r] = valid;
    assign row_sob[r] = sob;
    assign row_eob[r] = eob;
    assign row_shift[r] = shift;
  end

  // TOP CONTROL COPIES
  logic drop_burst;   // open burst discarded
  logic drop_sob;     // in_sob ignored

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spectrum_done <= 1'b0;
      image_start <= 1'b0;
      drop_burst <= 1'b0;
      drop_sob <= 1'b0;
    end else begin
      spectrum_done <= spectrum_end;
      image_start <= image_end;
      drop_burst <= (sob_beat & burst_open) | (burst_close & ~long_enough);
      drop_sob <= sob_ignored;
    end
  end

  // STATUS COUNTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      images <= '0;
      discards <= '0;
    end else begin
      images <= images + TALLY_W'(image_start);
      discards <= discards + TALLY_W'(drop_burst) + TALLY_W'(drop_sob);
    end
  end

  // IMAGE TAGS
  // Loaded one cycle after the closing beat. A new in_sob can come no earlier than that cycle, so the channel,
  // count and active shift still belong to the closed burst.
  always_ff @(posedge core_clk) begin
    if (image_start) begin
      image_channel <= channel;
      image_shift <= row_shift[0];
      image_count <= spectra;
    end
  end

  // PORT DATA REGISTER
  logic [IN_DATA_W-1:0] port_data;

  always_ff @(posedge core_clk) begin
    port_data <= in_data;
  end

  // DISTRIBUTION TO THE TILES
  for (genvar p = 0; p < TILES; p++) begin : g_tile
    localparam int PX = p % 4;
    localparam int PY = p / 4;

    assign sample_valid[p] = row_valid[PY];
    assign sample_sob[p] = row_sob[PY];
    assign sample_eob[p] = row_eob[PY];
    assign beam_shift[p] = row_shift[PY];

    for (genvar jb = 0; jb < 2; jb++) begin : g_row
      for (genvar i = 0; i < 4; i++) begin : g_column
        assign sample_data[p][8*(4*jb+i) +: 8] = port_data[8*(16*(PY+4*jb)+PX+4*i) +: 8];
      end
    end
  end

endmodule
