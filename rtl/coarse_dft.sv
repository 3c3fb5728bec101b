// Coarse 4x4 DFT over the tile's own sub-array, rows per beat and columns per phase.
module coarse_dft
  import fbf_pkg::*;
(
  input  logic clk,
  input  logic [3:0] bank_clk,                          // gated row bank clocks, index 2*bank + beat
  input  logic [SAMPLE_DATA_W-1:0] sample_data,
  input  logic read_bank,
  input  logic column_high,                             // k[3] of the sub-beams formed this cycle
  output logic signed [COARSE_W-1:0] coarse_re [LANES],
  output logic signed [COARSE_W-1:0] coarse_im [LANES]
);

  localparam int HALF_W = COARSE_ROW_W + 1;

  logic [SAMPLE_DATA_W-1:0] sample_q;
  logic signed [COARSE_ROW_W-1:0] row_re [2][4];        // [row of the beat][kx1]
  logic signed [COARSE_ROW_W-1:0] row_im [2][4];
  logic signed [COARSE_ROW_W-1:0] bank_re [4][2][4];    // [2*bank + beat][row of the beat][kx1]
  logic signed [COARSE_ROW_W-1:0] bank_im [4][2][4];

  // SAMPLE REGISTER
  always_ff @(posedge clk) begin
    sample_q <= sample_data;
  end

  // ROW DFT
  // R[j][kx1] = sum over i of s[i, j] W4^(i kx1), two rows a beat
  always_comb begin
    for (int jb = 0; jb < 2; jb++) begin
      logic signed [COARSE_ROW_W-1:0] s_re [4];
      logic signed [COARSE_ROW_W-1:0] s_im [4];
      logic signed [COARSE_ROW_W-1:0] sum02_re;
      logic signed [COARSE_ROW_W-1:0] sum02_im;
      logic signed [COARSE_ROW_W-1:0] diff02_re;
      logic signed [COARSE_ROW_W-1:0] diff02_im;
      logic signed [COARSE_ROW_W-1:0] sum13_re;
      logic signed [COARSE_ROW_W-1:0] sum13_im;
      logic signed [COARSE_ROW_W-1:0] diff13_re;
      logic signed [COARSE_ROW_W-1:0] diff13_im;
      for (int i = 0; i < 4; i++) begin
        s_re[i] = COARSE_ROW_W'(signed'(sample_q[8*(4*jb+i) +: SAMPLE_W]));
        s_im[i] = COARSE_ROW_W'(signed'(sample_q[8*(4*jb+i) + SAMPLE_W +: SAMPLE_W]));
      end
      sum02_re = s_re[0] + s_re[2];
      sum02_im = s_im[0] + s_im[2];
      diff02_re = s_re[0] - s_re[2];
      diff02_im = s_im[0] - s_im[2];
      sum13_re = s_re[1] + s_re[3];
      sum13_im = s_im[1] + s_im[3];
      diff13_re = s_re[1] - s_re[3];
      diff13_im = s_im[1] - s_im[3];
      row_re[jb][0] = sum02_re + sum13_re;
      row_im[jb][0] = sum02_im + sum13_im;
      row_re[jb][1] = diff02_re + diff13_im;
      row_im[jb][1] = diff02_im - diff13_re;
      row_re[jb][2] = sum02_re - sum13_re;
      row_im[jb][2] = sum02_im - sum13_im;
      row_re[jb][3] = diff02_re - diff13_im;
      row_im[jb][3] = diff02_im + diff13_re;
    end
  end

  // ROW BANKS
  // Two spectrum banks, each split by beat so that every half has its own gated clock.
  for (genvar g = 0; g < 4; g++) begin : gen_bank
    logic signed [COARSE_ROW_W-1:0] held_re [2][4];
    logic signed [COARSE_ROW_W-1:0] held_im [2][4];

    always_ff @(posedge bank_clk[g]) begin
      held_re <= row_re;
      held_im <= row_im;
    end

    assign bank_re[g] = held_re;
    assign bank_im[g] = held_im;
  end

  // COLUMN DFT
  // With ky1 = 2h + b, Y = E + (-1)^h W4^b O where E = R0 + (-1)^b R2 and O = R1 + (-1)^b R3.
  function automatic logic signed [COARSE_W-1:0] add_or_subtract(input logic signed [HALF_W-1:0] x,
                                                                 input logic signed [HALF_W-1:0] y,
                                                                 input logic subtract);
    logic signed [COARSE_W-1:0] y_wide;
    y_wide = COARSE_W'(y);
    add_or_subtract = COARSE_W'(x) + (subtract ? ~y_wide : y_wide) + COARSE_W'(subtract);
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [COARSE_ROW_W-1:0] r_re [4];
      logic signed [COARSE_ROW_W-1:0] r_im [4];
      logic signed [HALF_W-1:0] even_re;
      logic signed [HALF_W-1:0] even_im;
      logic signed [HALF_W-1:0] odd_re;
      logic signed [HALF_W-1:0] odd_im;
      for (int j = 0; j < 4; j++) begin
        r_re[j] = bank_re[2*int'(read_bank) + j/2][j%2][l%4];
        r_im[j] = bank_im[2*int'(read_bank) + j/2][j%2][l%4];
      end
      if (l < 4) begin
        even_re = HALF_W'(r_re[0]) + HALF_W'(r_re[2]);
        even_im = HALF_W'(r_im[0]) + HALF_W'(r_im[2]);
        odd_re = HALF_W'(r_re[1]) + HALF_W'(r_re[3]);
        odd_im = HALF_W'(r_im[1]) + HALF_W'(r_im[3]);
      end else begin
        even_re = HALF_W'(r_re[0]) - HALF_W'(r_re[2]);
        even_im = HALF_W'(r_im[0]) - HALF_W'(r_im[2]);
        odd_re = HALF_W'(r_im[1]) - HALF_W'(r_im[3]);
        odd_im = HALF_W'(r_re[3]) - HALF_W'(r_re[1]);
      end
      coarse_re[l] <= add_or_subtract(even_re, odd_re, column_high);
      coarse_im[l] <= add_or_subtract(even_im, odd_im, column_high);
    end
  end

endmodule
