// Drain sequencing of the tile rows and the tagged power output register at the east edge.
module image_drain
  import fbf_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,     // first reset pipeline stage
  input  logic                       image_start,    // closing beat of an image in the port register
  input  logic [CHANNEL_W-1:0]       image_channel,
  input  logic [SHIFT_W-1:0]         image_shift,
  input  logic [COUNT_W-1:0]         image_count,
  input  logic [ROWS-1:0][ACC_W-1:0] row_power,      // drain_out of the east tile of each row
  output logic [ROWS-1:0]            drain_shift,
  output logic                       out_valid,
  output logic [OUT_W-1:0]           out_data
);

  // Steps count from the cycle after image_start. The dumped words reach drain_out 18 cycles after the closing
  // beat, and a tile registers drain_shift once before it shifts, so the first shift is loaded two steps ahead of
  // the first capture.
  localparam int STEP_W = 9;
  localparam int SHIFT_START = 14;
  localparam int CAPTURE_START = 16;
  localparam int LAST_STEP = CAPTURE_START + 255;

  // RESET STAGE 2
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // STEP COUNTER
  logic              busy;
  logic [STEP_W-1:0] step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (image_start) begin
      busy <= 1'b1;
    end else if (step == STEP_W'(LAST_STEP)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (image_start) begin
      step <= '0;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  // ROW SHIFTS
  logic [2:0] shift_row;   // 64 shifts a row

  assign shift_row = 3'((step - STEP_W'(SHIFT_START)) >> 6);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_shift <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        drain_shift[r] <= busy && step >= STEP_W'(SHIFT_START) && shift_row == 3'(r);
      end
    end
  end

  // OUTPUT WORD
  logic       capture;
  logic [7:0] word;
  logic [1:0] row;
  logic [1:0] column;
  logic [3:0] fine_beam;
  logic [7:0] beam;

  assign capture = busy && step >= STEP_W'(CAPTURE_START);
  assign word = 8'(step - STEP_W'(CAPTURE_START));
  assign row = word[7:6];
  assign column = ~word[5:4];
  assign fine_beam = word[3:0];
  assign beam = {fine_beam[3:2], row, fine_beam[1:0], column};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= capture;
      if (capture) begin
        out_data <= {image_count, image_shift, word == 8'd255, word == 8'd0, image_channel, beam,
                     row_power[row]};
      end
    end
  end

endmodule
