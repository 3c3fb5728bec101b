package fbf_bench_pkg;

  localparam int LATENCY = 19;
  localparam int WORDS = 256;
  localparam int MIN_SPECTRA = 256;
  localparam int COUNT_MAX = 8191;
  localparam int ACC_MAX = (1 << 28) - 1;

  // Q1.8 TWIDDLES
  function automatic int twiddle_re(int m);
    int table_re[16] = '{256, 237, 181, 98, 0, -98, -181, -237,
                         -256, -237, -181, -98, 0, 98, 181, 237};
    return table_re[m];
  endfunction

  function automatic int twiddle_im(int m);
    int table_im[16] = '{0, -98, -181, -237, -256, -237, -181, -98,
                         0, 98, 181, 237, 256, 237, 181, 98};
    return table_im[m];
  endfunction

  // COMPLEX ARITHMETIC
  function automatic void w4_multiply(input int re, input int im, input int n,
                                      output int out_re, output int out_im);
    case (n % 4)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = im;  out_im = -re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = -im; out_im = re; end
    endcase
  endfunction

  function automatic int sample_re(logic [1023:0] beat, int a);
    return int'($signed(beat[8*a +: 4]));
  endfunction

  function automatic int sample_im(logic [1023:0] beat, int a);
    return int'($signed(beat[8*a+4 +: 4]));
  endfunction

  // FINE BEAMS OF ONE SPECTRUM
  // x_re and x_im are indexed by 16*k + f.
  function automatic void spectrum_beams(input logic [1023:0] beat0,
                                         input logic [1023:0] beat1,
                                         output int x_re[256],
                                         output int x_im[256]);
    /* verilator no_inline_task */
    int s_re[16][16];
    int s_im[16][16];
    int z_re[16][16];
    int z_im[16][16];
    int row_re[4][4];
    int row_im[4][4];
    int term_re;
    int term_im;

    // antennas, s[x][y]
    /* verilator unroll_disable */
    for (int a = 0; a < 128; a++) begin
      s_re[a % 16][a / 16] = sample_re(beat0, a);
      s_im[a % 16][a / 16] = sample_im(beat0, a);
      s_re[a % 16][a / 16 + 8] = sample_re(beat1, a);
      s_im[a % 16][a / 16 + 8] = sample_im(beat1, a);
    end

    // coarse DFT and rotation in each source tile
    /* verilator unroll_disable */
    for (int p = 0; p < 16; p++) begin
      int px = p % 4;
      int py = p / 4;

      for (int j = 0; j < 4; j++) begin
        for (int kx1 = 0; kx1 < 4; kx1++) begin
          row_re[j][kx1] = 0;
          row_im[j][kx1] = 0;
          for (int i = 0; i < 4; i++) begin
            w4_multiply(s_re[px + 4*i][py + 4*j], s_im[px + 4*i][py + 4*j],
                        i * kx1, term_re, term_im);
            row_re[j][kx1] += term_re;
            row_im[j][kx1] += term_im;
          end
        end
      end

      for (int ky1 = 0; ky1 < 4; ky1++) begin
        for (int kx1 = 0; kx1 < 4; kx1++) begin
          int y_re = 0;
          int y_im = 0;
          int m = (px * kx1 + py * ky1) % 16;
          for (int j = 0; j < 4; j++) begin
            w4_multiply(row_re[j][kx1], row_im[j][kx1], j * ky1, term_re, term_im);
            y_re += term_re;
            y_im += term_im;
          end
          z_re[p][4*ky1 + kx1] = (y_re * twiddle_re(m) - y_im * twiddle_im(m) + 128) >>> 8;
          z_im[p][4*ky1 + kx1] = (y_re * twiddle_im(m) + y_im * twiddle_re(m) + 128) >>> 8;
        end
      end
    end

    // fine DFT in each destination tile
    /* verilator unroll_disable */
    for (int k = 0; k < 16; k++) begin
      for (int py = 0; py < 4; py++) begin
        for (int kx2 = 0; kx2 < 4; kx2++) begin
          row_re[py][kx2] = 0;
          row_im[py][kx2] = 0;
          for (int px = 0; px < 4; px++) begin
            w4_multiply(z_re[4*py + px][k], z_im[4*py + px][k], px * kx2, term_re, term_im);
            row_re[py][kx2] += term_re;
            row_im[py][kx2] += term_im;
          end
        end
      end

      for (int ky2 = 0; ky2 < 4; ky2++) begin
        for (int kx2 = 0; kx2 < 4; kx2++) begin
          int sum_re = 0;
          int sum_im = 0;
          for (int py = 0; py < 4; py++) begin
            w4_multiply(row_re[py][kx2], row_im[py][kx2], py * ky2, term_re, term_im);
            sum_re += term_re;
            sum_im += term_im;
          end
          x_re[16*k + 4*ky2 + kx2] = sum_re;
          x_im[16*k + 4*ky2 + kx2] = sum_im;
        end
      end
    end
  endfunction

  // POWER
  function automatic int shift_round_saturate(int value, int shift);
    /* verilator no_inline_task */
    int result = value;
    if (shift > 0)
      result = (value + (1 << (shift - 1))) >>> shift;
    if (result > 127)
      result = 127;
    if (result < -128)
      result = -128;
    return result;
  endfunction

  function automatic int beam_power(int re, int im, int shift);
    /* verilator no_inline_task */
    int v_re = shift_round_saturate(re, shift);
    int v_im = shift_round_saturate(im, shift);
    return v_re * v_re + v_im * v_im;
  endfunction

  function automatic int accumulate(int acc, int power);
    longint sum = longint'(acc) + longint'(power);
    return (sum > ACC_MAX) ? ACC_MAX : int'(sum);
  endfunction

  // OUTPUT WORDS
  function automatic int word_tile(int w);
    return 4 * (w >> 6) + 3 - ((w >> 4) & 3);
  endfunction

  function automatic logic [7:0] beam_of(int k, int f);
    logic [3:0] tile = 4'(k);
    logic [3:0] fine = 4'(f);
    return {fine[3:2], tile[3:2], fine[1:0], tile[1:0]};
  endfunction

  function automatic logic [63:0] pack_word(int w, int power, logic [9:0] channel,
                                            int shift, int count);
    /* verilator no_inline_task */
    logic [63:0] word;
    word[27:0] = 28'(power);
    word[35:28] = beam_of(word_tile(w), w & 15);
    word[45:36] = channel;
    word[46] = (w == 0);
    word[47] = (w == WORDS - 1);
    word[50:48] = 3'(shift);
    word[63:51] = 13'((count > COUNT_MAX) ? COUNT_MAX : count);
    return word;
  endfunction

  // STIMULUS PATTERNS
  localparam int KIND_RANDOM = 0;
  localparam int KIND_NEGATIVE = 1;
  localparam int KIND_ALTERNATE = 2;
  localparam int KIND_TILE_PATTERN = 3;
  localparam int KIND_SINGLE_TILE = 4;
  localparam int KIND_CHECKER = 5;
  localparam int KIND_NEGATIVE_FIRST = 6;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic logic [1023:0] random_beat(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [1023:0] beat;
    /* verilator unroll_disable */
    for (int n = 0; n < 32; n++)
      beat[32*n +: 32] = next_random(state);
    return beat;
  endfunction

  function automatic void fill_spectrum(input int kind, input int n, input int negative_spectra,
                                        inout logic [63:0] state,
                                        output logic [1023:0] beat0, output logic [1023:0] beat1);
    /* verilator no_inline_task */
    logic [2047:0] bytes;
    logic [31:0] r;

    /* verilator unroll_disable */
    for (int a = 0; a < 256; a++) begin
      int x = a % 16;
      int y = a / 16;
      int p = 4 * (y % 4) + (x % 4);
      int re;
      int im;

      if (a % 4 == 0)
        r = next_random(state);
      case (kind)
        KIND_NEGATIVE:
          bytes[8*a +: 8] = 8'h88;
        KIND_ALTERNATE:
          bytes[8*a +: 8] = (n % 2 == 0) ? 8'h88 : 8'h77;
        KIND_TILE_PATTERN: begin
          re = ((3 * p + x / 4 + 2 * (y / 4) + n) % 16) - 8;
          im = ((5 * p + 3 * (x / 4) + y / 4 + 2 * n + 7) % 16) - 8;
          bytes[8*a +: 8] = {4'(im), 4'(re)};
        end
        KIND_SINGLE_TILE:
          bytes[8*a +: 8] = (p == n % 16) ? r[8*(a%4) +: 8] : 8'h00;
        KIND_CHECKER:
          if (n % 2 == 0)
            bytes[8*a +: 8] = ((x + y) % 2 == 0) ? 8'h88 : 8'h77;
          else
            bytes[8*a +: 8] = 8'h78;
        KIND_NEGATIVE_FIRST:
          bytes[8*a +: 8] = (n < negative_spectra) ? 8'h88 : r[8*(a%4) +: 8];
        default:
          bytes[8*a +: 8] = r[8*(a%4) +: 8];
      endcase
    end
    beat0 = bytes[1023:0];
    beat1 = bytes[2047:1024];
  endfunction

endpackage
