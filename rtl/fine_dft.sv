// Fine 4x4 DFT over the sub-beams received from the sixteen tiles.
module fine_dft
  import fbf_pkg::*;
(
  input  logic clk,
  input  logic [3:0] bank_clk,                          // gated row bank clocks, index 2*bank + py[1]
  input  logic [XCHG_W-1:0] xin_data,
  input  logic read_bank,
  input  logic column_high,                             // f[3] of the beams formed this cycle
  output logic signed [FINE_W-1:0] fine_re [LANES],
  output logic signed [FINE_W-1:0] fine_im [LANES]
);

  localparam int HALF_W = FINE_ROW_W + 1;

  logic [XCHG_W-1:0] xin_q;
  logic signed [FINE_ROW_W-1:0] row_re [2][4];          // [py[0]][kx2]
  logic signed [FINE_ROW_W-1:0] row_im [2][4];
  logic signed [FINE_ROW_W-1:0] bank_re [4][2][4];      // [2*bank + py[1]][py[0]][kx2]
  logic signed [FINE_ROW_W-1:0] bank_im [4][2][4];

  // EXCHANGE INPUT REGISTER
  always_ff @(posedge clk) begin
    xin_q <= xin_data;
  end

  // ROW DFT
  // Lane q holds the source tile with px = q[1:0] and py[0] = q[2]; Q[py][kx2] = sum over px of Z W4^(px kx2)
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      logic signed [FINE_ROW_W-1:0] z_re [4];
      logic signed [FINE_ROW_W-1:0] z_im [4];
      logic signed [FINE_ROW_W-1:0] sum02_re;
      logic signed [FINE_ROW_W-1:0] sum02_im;
      logic signed [FINE_ROW_W-1:0] diff02_re;
      logic signed [FINE_ROW_W-1:0] diff02_im;
      logic signed [FINE_ROW_W-1:0] sum13_re;
      logic signed [FINE_ROW_W-1:0] sum13_im;
      logic signed [FINE_ROW_W-1:0] diff13_re;
      logic signed [FINE_ROW_W-1:0] diff13_im;
      for (int px = 0; px < 4; px++) begin
        z_re[px] = FINE_ROW_W'(signed'(xin_q[2*ROTATED_W*(4*row+px) +: ROTATED_W]));
        z_im[px] = FINE_ROW_W'(signed'(xin_q[2*ROTATED_W*(4*row+px) + ROTATED_W +: ROTATED_W]));
      end
      sum02_re = z_re[0] + z_re[2];
      sum02_im = z_im[0] + z_im[2];
      diff02_re = z_re[0] - z_re[2];
      diff02_im = z_im[0] - z_im[2];
      sum13_re = z_re[1] + z_re[3];
      sum13_im = z_im[1] + z_im[3];
      diff13_re = z_re[1] - z_re[3];
      diff13_im = z_im[1] - z_im[3];
      row_re[row][0] = sum02_re + sum13_re;
      row_im[row][0] = sum02_im + sum13_im;
      row_re[row][1] = diff02_re + diff13_im;
      row_im[row][1] = diff02_im - diff13_re;
      row_re[row][2] = sum02_re - sum13_re;
      row_im[row][2] = sum02_im - sum13_im;
      row_re[row][3] = diff02_re - diff13_im;
      row_im[row][3] = diff02_im + diff13_re;
    end
  end

  // ROW BANKS
  // Two spectrum banks, each split by py[1] so that every half has its own gated clock.
  for (genvar g = 0; g < 4; g++) begin : gen_bank
    logic signed [FINE_ROW_W-1:0] held_re [2][4];
    logic signed [FINE_ROW_W-1:0] held_im [2][4];

    always_ff @(posedge bank_clk[g]) begin
      held_re <= row_re;
      held_im <= row_im;
    end

    assign bank_re[g] = held_re;
    assign bank_im[g] = held_im;
  end

  // COLUMN DFT
  // With ky2 = 2h + b, X = E + (-1)^h W4^b O where E = Q0 + (-1)^b Q2 and O = Q1 + (-1)^b Q3.
  function automatic logic signed [FINE_W-1:0] add_or_subtract(input logic signed [HALF_W-1:0] x,
                                                               input logic signed [HALF_W-1:0] y,
                                                               input logic subtract);
    logic signed [FINE_W-1:0] y_wide;
    y_wide = FINE_W'(y);
    add_or_subtract = FINE_W'(x) + (subtract ? ~y_wide : y_wide) + FINE_W'(subtract);
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [FINE_ROW_W-1:0] q_re [4];
      logic signed [FINE_ROW_W-1:0] q_im [4];
      logic signed [HALF_W-1:0] even_re;
      logic signed [HALF_W-1:0] even_im;
      logic signed [HALF_W-1:0] odd_re;
      logic signed [HALF_W-1:0] odd_im;
      for (int py = 0; py < 4; py++) begin
        q_re[py] = bank_re[2*int'(read_bank) + py/2][py%2][l%4];
        q_im[py] = bank_im[2*int'(read_bank) + py/2][py%2][l%4];
      end
      if (l < 4) begin
        even_re = HALF_W'(q_re[0]) + HALF_W'(q_re[2]);
        even_im = HALF_W'(q_im[0]) + HALF_W'(q_im[2]);
        odd_re = HALF_W'(q_re[1]) + HALF_W'(q_re[3]);
        odd_im = HALF_W'(q_im[1]) + HALF_W'(q_im[3]);
      end else begin
        even_re = HALF_W'(q_re[0]) - HALF_W'(q_re[2]);
        even_im = HALF_W'(q_im[0]) - HALF_W'(q_im[2]);
        odd_re = HALF_W'(q_im[1]) - HALF_W'(q_im[3]);
        odd_im = HALF_W'(q_re[3]) - HALF_W'(q_re[1]);
      end
      fine_re[l] <= add_or_subtract(even_re, odd_re, column_high);
      fine_im[l] <= add_or_subtract(even_im, odd_im, column_high);
    end
  end

endmodule
