// Rotation of the coarse sub-beams by their Q1.8 twiddle coefficients.
module twiddle_rotator
  import fbf_pkg::*;
(
  input  logic clk,
  input  logic phase,                                   // phase that the coarse column stage forms this cycle
  input  logic [3:0] tile_pos,
  input  logic signed [COARSE_W-1:0] coarse_re [LANES],
  input  logic signed [COARSE_W-1:0] coarse_im [LANES],
  output logic [XCHG_W-1:0] xout_data
);

  // Products and sums stay within 17 bits, since |Y| <= 128 and |Y| |C| < 2^16.
  localparam int PRODUCT_W = 17;
  localparam int ROUND_BIT = 7;
  localparam int HIGH_W = PRODUCT_W - ROUND_BIT;

  logic product_phase;
  logic sum_phase;
  logic turn_phase;
  logic [1:0] r [LANES];
  logic [1:0] q [LANES];
  logic signed [PRODUCT_W-1:0] ac [LANES];              // (a + jb)(c - jd) with a + jb = Y and c - jd = C[r]
  logic signed [PRODUCT_W-1:0] bd [LANES];
  logic signed [PRODUCT_W-1:0] bc [LANES];
  logic signed [PRODUCT_W-1:0] ad [LANES];
  logic signed [HIGH_W-1:0] high_re [LANES];            // sums from the round bit up
  logic signed [HIGH_W-1:0] high_im [LANES];
  logic low_zero_re [LANES];                            // sum bits below the round bit are all zero
  logic low_zero_im [LANES];

  // COEFFICIENT INDEX
  // m = (px kx1 + py ky1) mod 16 with kx1 = l[1:0] and ky1 = {k[3], l[2]}. Every table entry is
  // C[m] = (-j)^q C[r] with q = m[3:2] and r = m[1:0], so the products use C[r] and the quarter turn
  // comes after them.
  function automatic logic [3:0] coef_index(input logic [3:0] position, input logic column_phase, input int lane);
    coef_index = 4'(position[1:0]) * 4'(lane % 4) + 4'(position[3:2]) * 4'({position[3] ^ column_phase, 1'(lane / 4)});
  endfunction

  always_ff @(posedge clk) begin
    product_phase <= phase;
    sum_phase <= product_phase;
    turn_phase <= sum_phase;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      r[l] = 2'(coef_index(tile_pos, product_phase, l));
      q[l] = 2'(coef_index(tile_pos, turn_phase, l) >> 2);
    end
  end

  // MULTIPLES OF ONE PART
  // C[0..3] use only 256, 237, 181 and 98, built from 3x as 237x = 256x - 16x - 3x,
  // 181x = 64(3x) - 8x - 3x and 98x = 2(16(3x) + x).
  function automatic logic signed [PRODUCT_W-1:0] times_cos(input logic signed [COARSE_W-1:0] part,
                                                            input logic [1:0] index);
    logic signed [PRODUCT_W-1:0] x;
    logic signed [PRODUCT_W-1:0] x3;
    x = PRODUCT_W'(part);
    x3 = (x <<< 1) + x;
    case (index)
      2'd0: times_cos = x <<< 8;
      2'd1: times_cos = (x <<< 8) - (x <<< 4) - x3;
      2'd2: times_cos = (x3 <<< 6) - (x <<< 3) - x3;
      default: times_cos = ((x3 <<< 4) + x) <<< 1;
    endcase
  endfunction

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      ac[l] <= times_cos(coarse_re[l], r[l]);
      bc[l] <= times_cos(coarse_im[l], r[l]);
      bd[l] <= (r[l] == 2'd0) ? '0 : times_cos(coarse_im[l], 2'(4 - int'(r[l])));
      ad[l] <= (r[l] == 2'd0) ? '0 : times_cos(coarse_re[l], 2'(4 - int'(r[l])));
    end
  end

  // SUMS
  // Only the bits from the round bit up and a flag for the bits below are kept, which is all that
  // rounding either sign of the sum needs.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [PRODUCT_W-1:0] sum_re;
      logic signed [PRODUCT_W-1:0] sum_im;
      sum_re = ac[l] + bd[l];
      sum_im = bc[l] - ad[l];
      high_re[l] <= HIGH_W'(sum_re >>> ROUND_BIT);
      high_im[l] <= HIGH_W'(sum_im >>> ROUND_BIT);
      low_zero_re[l] <= (sum_re[ROUND_BIT-1:0] == '0);
      low_zero_im[l] <= (sum_im[ROUND_BIT-1:0] == '0);
    end
  end

  // QUARTER TURN AND ROUND HALF UP
  // (w + 128) >>> 8 is (h + 1) >>> 1 from h = w >>> 7, and (-w + 128) >>> 8 is (~h + 1 + z) >>> 1
  // where z flags w[6:0] == 0. A tie would round the wrong way if the sign were flipped after rounding.
  function automatic logic signed [ROTATED_W-1:0] turn_round(input logic signed [HIGH_W-1:0] high,
                                                             input logic low_zero,
                                                             input logic negate);
    logic signed [HIGH_W-1:0] flipped;
    flipped = negate ? ~high : high;
    turn_round = ROTATED_W'((flipped + HIGH_W'(1) + signed'(HIGH_W'(negate & low_zero))) >>> 1);
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (q[l][0]) begin
        xout_data[2*ROTATED_W*l +: ROTATED_W] <= turn_round(high_im[l], low_zero_im[l], q[l][1]);
        xout_data[2*ROTATED_W*l + ROTATED_W +: ROTATED_W] <= turn_round(high_re[l], low_zero_re[l], ~q[l][1]);
      end else begin
        xout_data[2*ROTATED_W*l +: ROTATED_W] <= turn_round(high_re[l], low_zero_re[l], q[l][1]);
        xout_data[2*ROTATED_W*l + ROTATED_W +: ROTATED_W] <= turn_round(high_im[l], low_zero_im[l], q[l][1]);
      end
    end
  end

endmodule
