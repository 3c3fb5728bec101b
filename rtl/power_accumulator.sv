// Burst accumulators of the sixteen beam powers and the tile's drain chain.
module power_accumulator
  import fbf_pkg::*;
(
  input  logic [1:0] acc_clk,                           // gated accumulator clocks, index f[3]
  input  logic [1:0] drain_clk,                         // gated drain clocks, index w[3]
  input  logic phase,                                   // f[3] of the powers arriving this cycle
  input  logic first,                                   // first spectrum of the burst
  input  logic drain_shift,
  input  logic [POWER_W-1:0] power [LANES],
  input  logic [ACC_W-1:0] drain_in,
  output logic [ACC_W-1:0] drain_out
);

  localparam logic [ACC_W-1:0] ACC_MAX = '1;

  logic [ACC_W-1:0] acc [2][LANES];                     // [f[3]][f[2:0]]
  logic [ACC_W-1:0] total [LANES];
  logic [ACC_W-1:0] drain [2][LANES];                   // [w[3]][w[2:0]]

  // ADD WITH SATURATION
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [ACC_W:0] sum;
      sum = (ACC_W + 1)'(acc[phase][l]) + (ACC_W + 1)'(power[l]);
      if (first) begin
        total[l] = ACC_W'(power[l]);
      end else if (sum[ACC_W]) begin
        total[l] = ACC_MAX;
      end else begin
        total[l] = ACC_W'(sum);
      end
    end
  end

  // ACCUMULATORS
  for (genvar h = 0; h < 2; h++) begin : gen_half
    logic [ACC_W-1:0] held [LANES];
    logic [ACC_W-1:0] words [LANES];

    always_ff @(posedge acc_clk[h]) begin
      held <= total;
    end

    assign acc[h] = held;

    // DRAIN CHAIN
    // The dump and the shift never meet, so the shift select alone picks between them.
    always_ff @(posedge drain_clk[h]) begin
      for (int l = 0; l < LANES; l++) begin
        if (drain_shift && l < LANES - 1) begin
          words[l] <= drain[h][(l+1)%LANES];
        end else if (drain_shift) begin
          words[l] <= (h == 1) ? drain_in : drain[1][0];
        end else begin
          words[l] <= total[l];
        end
      end
    end

    assign drain[h] = words;
  end

  assign drain_out = drain[0][0];

endmodule
