// Beat, phase and burst sequencing of the tile and the enables of its clock gates.
module tile_control
  import fbf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                                   // first reset pipeline stage, in the top
  input  logic sample_valid,
  input  logic sample_sob,
  input  logic sample_eob,
  input  logic [SHIFT_W-1:0] beam_shift,
  input  logic tile_high,                               // tile_pos[3]
  input  logic drain_shift,
  output logic [3:0] coarse_write,                      // clock gate enables, index 2*bank + beat
  output logic coarse_bank,
  output logic coarse_phase,
  output logic coarse_high,
  output logic [3:0] fine_write,                        // clock gate enables, index 2*bank + py[1]
  output logic fine_bank,
  output logic fine_high,
  output logic [SHIFT_W-1:0] power_shift,
  output logic [1:0] acc_write,                         // clock gate enables, index f[3]
  output logic [1:0] drain_write,
  output logic acc_phase,
  output logic acc_first,
  output logic drain_shift_q
);

  // Cycles after the coarse column stage at which each later stage reads the record
  localparam int FINE_ROW_AT = 8;
  localparam int FINE_COLUMN_AT = 10;
  localparam int SHIFT_AT = 11;
  localparam int ACC_AT = 13;

  logic rst_n_q;

  logic odd_beat;                                       // the next valid beat is a beat 1
  logic beat_zero;                                      // sample register holds a beat 0
  logic beat_one;
  logic first_spectrum;                                 // its beat 0 carried sample_sob
  logic last_spectrum;                                  // its beat 1 carried sample_eob
  logic bank;
  logic [SHIFT_W-1:0] burst_shift;

  logic column_valid;
  logic column_phase;
  logic column_bank;
  logic column_first;
  logic column_last;
  logic [SHIFT_W-1:0] column_shift;

  logic [ACC_AT:1] pipe_valid;
  logic [ACC_AT:1] pipe_phase;
  logic [ACC_AT:1] pipe_first;
  logic [ACC_AT:1] pipe_last;
  logic [FINE_COLUMN_AT:1] pipe_bank;
  logic [SHIFT_W-1:0] pipe_shift [1:SHIFT_AT];

  // RESET PIPELINE STAGE 2
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // BEATS AT THE SAMPLE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      odd_beat <= 1'b0;
      beat_zero <= 1'b0;
      beat_one <= 1'b0;
      first_spectrum <= 1'b0;
      last_spectrum <= 1'b0;
      bank <= 1'b0;
    end else begin
      beat_zero <= sample_valid & (sample_sob | ~odd_beat);
      beat_one <= sample_valid & ~sample_sob & odd_beat;
      last_spectrum <= sample_valid & ~sample_sob & odd_beat & sample_eob;
      if (sample_valid) begin
        odd_beat <= sample_sob | ~odd_beat;
      end
      if (sample_valid & (sample_sob | ~odd_beat)) begin
        first_spectrum <= sample_sob;
      end
      if (beat_one) begin
        bank <= ~bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid & sample_sob) begin
      burst_shift <= beam_shift;
    end
  end

  assign coarse_write[0] = beat_zero & ~bank;
  assign coarse_write[1] = beat_one & ~bank;
  assign coarse_write[2] = beat_zero & bank;
  assign coarse_write[3] = beat_one & bank;

  // COARSE COLUMN RECORD
  // A spectrum spends two cycles in the column stage, starting the cycle after its beat 1 rows land.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      column_valid <= 1'b0;
      column_phase <= 1'b0;
      column_bank <= 1'b0;
      column_first <= 1'b0;
      column_last <= 1'b0;
    end else if (beat_one) begin
      column_valid <= 1'b1;
      column_phase <= 1'b0;
      column_bank <= bank;
      column_first <= first_spectrum;
      column_last <= last_spectrum;
    end else begin
      column_valid <= column_valid & ~column_phase;
      column_phase <= column_valid & ~column_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_one) begin
      column_shift <= burst_shift;
    end
  end

  assign coarse_bank = column_bank;
  assign coarse_phase = column_phase;
  assign coarse_high = column_phase ^ tile_high;

  // RECORD PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pipe_valid <= '0;
      pipe_phase <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      pipe_bank <= '0;
    end else begin
      pipe_valid <= {pipe_valid[ACC_AT-1:1], column_valid};
      pipe_phase <= {pipe_phase[ACC_AT-1:1], column_phase};
      pipe_first <= {pipe_first[ACC_AT-1:1], column_first};
      pipe_last <= {pipe_last[ACC_AT-1:1], column_last};
      pipe_bank <= {pipe_bank[FINE_COLUMN_AT-1:1], column_bank};
    end
  end

  always_ff @(posedge clk) begin
    pipe_shift[1] <= column_shift;
    for (int d = 2; d <= SHIFT_AT; d++) begin
      pipe_shift[d] <= pipe_shift[d-1];
    end
  end

  // FINE ROW BANK WRITES
  // The exchange returns phase 0 of a spectrum to the input register FINE_ROW_AT cycles after its
  // coarse column phase 0, so no valid travels with the data.
  for (genvar g = 0; g < 4; g++) begin : gen_fine_write
    assign fine_write[g] = pipe_valid[FINE_ROW_AT] & (pipe_bank[FINE_ROW_AT] == 1'(g / 2))
                           & ((pipe_phase[FINE_ROW_AT] ^ tile_high) == 1'(g % 2));
  end

  assign fine_bank = pipe_bank[FINE_COLUMN_AT];
  assign fine_high = pipe_phase[FINE_COLUMN_AT];
  assign power_shift = pipe_shift[SHIFT_AT];

  // ACCUMULATOR AND DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drain_shift_q <= 1'b0;
    end else begin
      drain_shift_q <= drain_shift;
    end
  end

  assign acc_write[0] = pipe_valid[ACC_AT] & ~pipe_phase[ACC_AT];
  assign acc_write[1] = pipe_valid[ACC_AT] & pipe_phase[ACC_AT];
  assign drain_write[0] = (acc_write[0] & pipe_last[ACC_AT]) | drain_shift_q;
  assign drain_write[1] = (acc_write[1] & pipe_last[ACC_AT]) | drain_shift_q;
  assign acc_phase = pipe_phase[ACC_AT];
  assign acc_first = pipe_first[ACC_AT];

endmodule
