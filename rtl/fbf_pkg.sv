// Shared sizes and the twiddle table of the beamformer.
package fbf_pkg;

  // SIZING
  localparam int LANES = 8;                 // sub-beams a tile handles each cycle
  localparam int PHASES = 16 / LANES;       // cycles a spectrum spends in a column stage
  localparam int TILES = 16;

  // WIDTHS OF EACH PART
  localparam int SAMPLE_W = 4;
  localparam int COARSE_ROW_W = 7;
  localparam int COARSE_W = 9;
  localparam int COEF_W = 10;
  localparam int ROTATED_W = 10;
  localparam int FINE_ROW_W = 12;
  localparam int FINE_W = 14;
  localparam int LEVEL_W = 8;
  localparam int POWER_W = 16;
  localparam int ACC_W = 28;

  // PORT WIDTHS
  localparam int SAMPLE_DATA_W = 64;
  localparam int XCHG_W = LANES * 2 * ROTATED_W;
  localparam int SHIFT_W = 3;
  localparam int CHANNEL_W = 10;
  localparam int COUNT_W = 13;
  localparam int OUT_W = 64;
  localparam int RING_W = 20;
  localparam int STATUS_W = 16;

  // RESET PIPELINE
  localparam int RESET_DEPTH = 2;           // stages after the synchronizer

  // MINIMUM SPECTRA FOR AN IMAGE
  localparam int MIN_SPECTRA = 256;

  // Q1.8 TWIDDLE TABLE
  function automatic logic signed [COEF_W-1:0] twiddle_re(input logic [3:0] m);
    case (m)
      4'd0: twiddle_re = 10'sd256;
      4'd1: twiddle_re = 10'sd237;
      4'd2: twiddle_re = 10'sd181;
      4'd3: twiddle_re = 10'sd98;
      4'd4: twiddle_re = 10'sd0;
      4'd5: twiddle_re = -10'sd98;
      4'd6: twiddle_re = -10'sd181;
      4'd7: twiddle_re = -10'sd237;
      4'd8: twiddle_re = -10'sd256;
      4'd9: twiddle_re = -10'sd237;
      4'd10: twiddle_re = -10'sd181;
      4'd11: twiddle_re = -10'sd98;
      4'd12: twiddle_re = 10'sd0;
      4'd13: twiddle_re = 10'sd98;
      4'd14: twiddle_re = 10'sd181;
      default: twiddle_re = 10'sd237;
    endcase
  endfunction

  function automatic logic signed [COEF_W-1:0] twiddle_im(input logic [3:0] m);
    case (m)
      4'd0: twiddle_im = 10'sd0;
      4'd1: twiddle_im = -10'sd98;
      4'd2: twiddle_im = -10'sd181;
      4'd3: twiddle_im = -10'sd237;
      4'd4: twiddle_im = -10'sd256;
      4'd5: twiddle_im = -10'sd237;
      4'd6: twiddle_im = -10'sd181;
      4'd7: twiddle_im = -10'sd98;
      4'd8: twiddle_im = 10'sd0;
      4'd9: twiddle_im = 10'sd98;
      4'd10: twiddle_im = 10'sd181;
      4'd11: twiddle_im = 10'sd237;
      4'd12: twiddle_im = 10'sd256;
      4'd13: twiddle_im = 10'sd237;
      4'd14: twiddle_im = 10'sd181;
      default: twiddle_im = 10'sd98;
    endcase
  endfunction

  // TOP
  localparam int ROWS = 4;                  // tile rows, one drain chain each
  localparam int IN_DATA_W = 1024;
  localparam int TALLY_W = 8;               // images and discards in the status word

endpackage
