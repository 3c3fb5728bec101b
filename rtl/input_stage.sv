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
  // The burst state is registered one cycle late from the markers of the previous beat, and the current state is
  // formed from both. The ports then meet only the last gates of each marker, to keep within the input budget.
  logic                 was_open;         // burst_open of the previous cycle
  logic                 was_beat_one;     // beat_one of the previous cycle
  logic                 opened;           // in_sob accepted in the previous cycle
  logic                 ignored;          // in_sob ignored in the previous cycle
  logic                 stepped;          // beat of an open burst in the previous cycle
  logic                 completed;        // spectrum completed in the previous cycle
  logic                 port_eob;         // in_eob of the previous cycle
  logic [COUNT_W-1:0]   spectra;          // spectra completed in the open burst before the previous cycle
  logic                 count_high;       // spectra at MIN_SPECTRA - 1 or more

  logic burst_open;
  logic beat_one;      // the next beat of an open burst is beat 1
  logic spectrum_due;  // burst open and beat 1 due
  logic image_due;     // in_eob on this beat closes an image
  logic discard_due;   // in_eob on this beat discards the burst

  assign burst_open = opened | (was_open & ~ignored & ~(completed & port_eob));
  assign beat_one = opened | (was_beat_one ^ stepped);
  assign spectrum_due = burst_open & beat_one;

  // The count lags by one cycle. A closing beat never directly follows a completed spectrum, so only a restart in the
  // previous cycle has to be masked.
  assign image_due = spectrum_due & count_high & ~opened;
  assign discard_due = spectrum_due & ~image_due;

  // PORT DECODE
  logic sob_beat;
  logic sob_accepted;
  logic sob_ignored;
  logic burst_beat;
  logic spectrum_end;
  logic image_end;

  assign sob_beat = in_valid & in_sob;
  assign sob_accepted = sob_beat & loaded;
  assign sob_ignored = sob_beat & ~loaded;
  assign burst_beat = in_valid & ~in_sob & burst_open;
  assign spectrum_end = in_valid & ~in_sob & spectrum_due;
  assign image_end = in_valid & ~in_sob & in_eob & image_due;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      opened <= 1'b0;
      ignored <= 1'b0;
      stepped <= 1'b0;
      completed <= 1'b0;
      was_open <= 1'b0;
      was_beat_one <= 1'b0;
    end else begin
      opened <= sob_accepted;
      ignored <= sob_ignored;
      stepped <= burst_beat;
      completed <= spectrum_end;
      was_open <= burst_open;
      was_beat_one <= beat_one;
    end
  end

  always_ff @(posedge core_clk) begin
    port_eob <= in_eob;
  end

  // SPECTRUM COUNT
  logic [COUNT_W-1:0] spectra_next;

  always_comb begin
    spectra_next = spectra;
    if (opened) begin
      spectra_next = '0;
    end else if (completed && spectra != '1) begin
      spectra_next = spectra + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spectra <= '0;
      count_high <= 1'b0;
    end else begin
      spectra <= spectra_next;
      count_high <= spectra_next >= COUNT_W'(MIN_SPECTRA - 1);
    end
  end

  // MARKERS AND ACTIVE SHIFT
  // One copy for each tile row, each in its own register so that synthesis keeps them apart and no register
  // drives more than four tiles. The sob copy switches the shadow copy onto beam_shift, and the hold register keeps
  // it from the next cycle on, so in_sob reaches no register enable.
  logic [ROWS-1:0]              row_valid;
  logic [ROWS-1:0]              row_sob;
  logic [ROWS-1:0]              row_eob;
  logic [ROWS-1:0][SHIFT_W-1:0] row_shift;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_copy
    (* keep *) logic               valid;
    (* keep *) logic               sob;
    (* keep *) logic               eob;
    (* keep *) logic [SHIFT_W-1:0] shadow;   // shadow_shift of the previous cycle
    (* keep *) logic [SHIFT_W-1:0] shift;    // active shift before the sob copy

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        sob <= 1'b0;
        eob <= 1'b0;
        shadow <= '0;
        shift <= '0;
      end else begin
        valid <= sob_accepted | burst_beat;
        sob <= sob_accepted;
        eob <= image_end;
        shadow <= shadow_shift;
        shift <= row_shift[r];
      end
    end

    assign row_valid[r] = valid;
    assign row_sob[r] = sob;
    assign row_eob[r] = eob;
    assign row_shift[r] = sob ? shadow : shift;
  end

  // BURST TAGS
  logic [CHANNEL_W-1:0] port_channel;
  logic [CHANNEL_W-1:0] channel;

  always_ff @(posedge core_clk) begin
    port_channel <= in_channel;
    if (opened) begin
      channel <= port_channel;
    end
  end

  // TOP CONTROL COPIES
  logic drop_restart;   // open burst discarded by in_sob
  logic drop_short;     // open burst closed too short

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spectrum_done <= 1'b0;
      image_start <= 1'b0;
      drop_restart <= 1'b0;
      drop_short <= 1'b0;
    end else begin
      spectrum_done <= spectrum_end;
      image_start <= image_end;
      drop_restart <= sob_beat & burst_open;
      drop_short <= in_valid & ~in_sob & in_eob & discard_due;
    end
  end

  // STATUS COUNTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      images <= '0;
      discards <= '0;
    end else begin
      images <= images + TALLY_W'(image_start);
      discards <= discards + TALLY_W'(drop_restart) + TALLY_W'(drop_short) + TALLY_W'(ignored);
    end
  end

  // IMAGE TAGS
  // Loaded one cycle after the closing beat. A new in_sob can come no earlier than that cycle and reaches the channel
  // and the active shift only later, so both still belong to the closed burst. The closing spectrum reaches the count
  // only in the next cycle, so the count tag takes the count's next value.
  always_ff @(posedge core_clk) begin
    if (image_start) begin
      image_channel <= channel;
      image_shift <= row_shift[0];
      image_count <= spectra_next;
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
