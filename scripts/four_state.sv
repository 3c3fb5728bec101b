`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 0.5;
  localparam real CFG_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 128;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int WATCH_CFG_CYCLES = 64;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs that the specification lets float stay unknown. in_valid, ring_en and scan_en decide whether the others
  // are read, so those three stay low.
  logic          in_valid = 1'b0;
  logic          in_sob = 1'bx;
  logic          in_eob = 1'bx;
  logic [9:0]    in_channel = 'x;
  logic [1023:0] in_data = 'x;
  logic          ring_en = 1'b0;
  logic          ring_in = 1'bx;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = 'x;
  logic          scan_cfg_in = 1'bx;

  logic          out_valid;
  logic [63:0]   out_data;
  logic          ring_out;
  logic [15:0]   scan_out;
  logic          scan_cfg_out;

  fbf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .in_valid     (in_valid),
    .in_sob       (in_sob),
    .in_eob       (in_eob),
    .in_channel   (in_channel),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .ring_en      (ring_en),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_cfg_in  (scan_cfg_in),
    .scan_cfg_out (scan_cfg_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // CONTROL OUTPUTS
  // Watched bits: out_valid, ring_out, scan_cfg_out, then scan_out[0] to scan_out[15]
  localparam int WATCHED = 19;
  int unknown [WATCHED];
  int first_ns [WATCHED];
  bit watching = 1'b0;

  function automatic string watched_name(int index);
    case (index)
      0: return "out_valid";
      1: return "ring_out";
      2: return "scan_cfg_out";
      default: return $sformatf("scan_out[%0d]", index - 3);
    endcase
  endfunction

  task automatic note(int index, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) first_ns[index] = int'($realtime);
      unknown[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      note(0, out_valid);
      for (int k = 0; k < 16; k++) note(3 + k, scan_out[k]);
    end
  end

  always @(negedge cfg_clk) begin
    if (watching) begin
      note(1, ring_out);
      note(2, scan_cfg_out);
    end
  end

  // RESETS AT THEIR MINIMUM LENGTH
  // Both start together at time zero with every register unknown. Both have acted once they are released, and the
  // outputs are watched from there through a full setting and status round trip.
  initial begin
    int failures;

    for (int i = 0; i < WATCHED; i++) unknown[i] = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF / 2) core_rst_n = 1'b1;
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        #(CFG_HALF / 2) cfg_rst_n = 1'b1;
      end
    join
    $display("FOUR STATE: core reset held %0d core_clk cycles, cfg reset %0d cfg_clk cycles, both released at %0.2f ns",
             CORE_RESET_CYCLES, CFG_RESET_CYCLES, $realtime);
    watching = 1'b1;
    repeat (WATCH_CFG_CYCLES) @(posedge cfg_clk);
    watching = 1'b0;

    // VERDICT
    failures = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown[i] != 0) begin
        $display("FOUR STATE FAIL %s: unknown at %0d samples, first at %0d ns", watched_name(i), unknown[i], first_ns[i]);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("FOUR STATE FAIL: %0d control outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("FOUR STATE PASS: out_valid, ring_out, scan_out and scan_cfg_out known for %0d cfg_clk cycles after reset",
             WATCH_CFG_CYCLES);
    $finish;
  end

endmodule
