// One beamformer tile: coarse DFT, twiddle rotation, fine DFT, beam power and burst accumulation.
module fbf_tile
  import fbf_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic sample_valid,
  input  logic sample_sob,
  input  logic sample_eob,
  input  logic [SAMPLE_DATA_W-1:0] sample_data,
  output logic [XCHG_W-1:0] xout_data,
  input  logic [XCHG_W-1:0] xin_data,
  input  logic [ACC_W-1:0] drain_in,
  input  logic drain_shift,
  output logic [ACC_W-1:0] drain_out,
  input  logic [SHIFT_W-1:0] beam_shift,
  input  logic [3:0] tile_pos,
  input  logic scan_en,
  // The flow replaces the flip-flops and stitches the chains, so scan_in has no reader in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // Only eight lanes have an exchange schedule and a stage plan.
  if (LANES != 8) begin : gen_lanes_check
    $error("fbf_tile supports LANES = 8 only");
  end

  logic [3:0] coarse_write;
  logic [3:0] fine_write;
  logic [1:0] acc_write;
  logic [1:0] drain_write;
  logic [3:0] coarse_bank_clk;
  logic [3:0] fine_bank_clk;
  logic [1:0] acc_clk;
  logic [1:0] drain_clk;
  logic coarse_bank;
  logic coarse_phase;
  logic coarse_high;
  logic fine_bank;
  logic fine_high;
  logic [SHIFT_W-1:0] power_shift;
  logic acc_phase;
  logic acc_first;
  logic drain_shift_q;
  logic signed [COARSE_W-1:0] coarse_re [LANES];
  logic signed [COARSE_W-1:0] coarse_im [LANES];
  logic signed [FINE_W-1:0] fine_re [LANES];
  logic signed [FINE_W-1:0] fine_im [LANES];
  logic [POWER_W-1:0] power [LANES];

  // CONTROL
  tile_control u_control (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .sample_valid(sample_valid),
    .sample_sob(sample_sob),
    .sample_eob(sample_eob),
    .beam_shift(beam_shift),
    .tile_high(tile_pos[3]),
    .drain_shift(drain_shift),
    .coarse_write(coarse_write),
    .coarse_bank(coarse_bank),
    .coarse_phase(coarse_phase),
    .coarse_high(coarse_high),
    .fine_write(fine_write),
    .fine_bank(fine_bank),
    .fine_high(fine_high),
    .power_shift(power_shift),
    .acc_write(acc_write),
    .drain_write(drain_write),
    .acc_phase(acc_phase),
    .acc_first(acc_first),
    .drain_shift_q(drain_shift_q)
  );

  // CLOCK GATES
  for (genvar g = 0; g < 4; g++) begin : gen_bank_gate
    clock_gate u_coarse_gate (
      .clk(core_clk),
      .enable(coarse_write[g]),
      .test_enable(scan_en),
      .gated_clk(coarse_bank_clk[g])
    );

    clock_gate u_fine_gate (
      .clk(core_clk),
      .enable(fine_write[g]),
      .test_enable(scan_en),
      .gated_clk(fine_bank_clk[g])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : gen_half_gate
    clock_gate u_acc_gate (
      .clk(core_clk),
      .enable(acc_write[h]),
      .test_enable(scan_en),
      .gated_clk(acc_clk[h])
    );

    clock_gate u_drain_gate (
      .clk(core_clk),
      .enable(drain_write[h]),
      .test_enable(scan_en),
      .gated_clk(drain_clk[h])
    );
  end

  // DATA PATH
  coarse_dft u_coarse (
    .clk(core_clk),
    .bank_clk(coarse_bank_clk),
    .sample_data(sample_data),
    .read_bank(coarse_bank),
    .column_high(coarse_high),
    .coarse_re(coarse_re),
    .coarse_im(coarse_im)
  );

  twiddle_rotator u_rotator (
    .clk(core_clk),
    .phase(coarse_phase),
    .tile_pos(tile_pos),
    .coarse_re(coarse_re),
    .coarse_im(coarse_im),
    .xout_data(xout_data)
  );

  fine_dft u_fine (
    .clk(core_clk),
    .bank_clk(fine_bank_clk),
    .xin_data(xin_data),
    .read_bank(fine_bank),
    .column_high(fine_high),
    .fine_re(fine_re),
    .fine_im(fine_im)
  );

  beam_power u_power (
    .clk(core_clk),
    .shift(power_shift),
    .fine_re(fine_re),
    .fine_im(fine_im),
    .power(power)
  );

  power_accumulator u_accumulator (
    .acc_clk(acc_clk),
    .drain_clk(drain_clk),
    .phase(acc_phase),
    .first(acc_first),
    .drain_shift(drain_shift_q),
    .power(power),
    .drain_in(drain_in),
    .drain_out(drain_out)
  );

  // SCAN
  assign scan_out = '0;

endmodule
