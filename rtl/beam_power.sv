// Beam power from the shifted, rounded and saturated fine beams.
module beam_power
  import fbf_pkg::*;
(
  input  logic clk,
  input  logic [SHIFT_W-1:0] shift,
  input  logic signed [FINE_W-1:0] fine_re [LANES],
  input  logic signed [FINE_W-1:0] fine_im [LANES],
  output logic [POWER_W-1:0] power [LANES]
);

  localparam logic signed [FINE_W-1:0] LEVEL_MAX = FINE_W'(2**(LEVEL_W-1) - 1);
  localparam logic signed [FINE_W-1:0] LEVEL_MIN = -FINE_W'(2**(LEVEL_W-1));

  logic signed [LEVEL_W-1:0] level_re [LANES];
  logic signed [LEVEL_W-1:0] level_im [LANES];

  // SHIFT, ROUND AND SATURATE
  // (x + 2^(s-1)) >>> s is (2x >>> s + 1) >>> 1, which also passes x unchanged for s = 0.
  function automatic logic signed [LEVEL_W-1:0] level(input logic signed [FINE_W-1:0] x,
                                                      input logic [SHIFT_W-1:0] s);
    logic signed [FINE_W:0] doubled;
    logic signed [FINE_W-1:0] rounded;
    doubled = signed'({x, 1'b0}) >>> s;
    rounded = FINE_W'((doubled + (FINE_W + 1)'(1)) >>> 1);
    if (rounded > LEVEL_MAX) begin
      level = LEVEL_W'(LEVEL_MAX);
    end else if (rounded < LEVEL_MIN) begin
      level = LEVEL_W'(LEVEL_MIN);
    end else begin
      level = LEVEL_W'(rounded);
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      level_re[l] <= level(fine_re[l], shift);
      level_im[l] <= level(fine_im[l], shift);
    end
  end

  // SQUARE AND SUM
  // The sum reaches 2^15 only for two parts at -128, which still fits the unsigned 16 bits.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic signed [POWER_W-1:0] re;
      logic signed [POWER_W-1:0] im;
      re = POWER_W'(level_re[l]);
      im = POWER_W'(level_im[l]);
      power[l] <= unsigned'(re * re + im * im);
    end
  end

endmodule
