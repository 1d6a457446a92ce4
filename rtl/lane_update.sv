// Per-symbol update of one channel's state over seven stages: loops, modes, alignment and request.
module lane_update #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic [7:1]  stage,       // stage[k] loads the registers after stage k
  input  logic [63:0] state,       // bits 63:0, in stage 1
  input  logic [31:0] state_high,  // bits 95:64 as read, in stage 5
  input  logic        fresh,       // zero state in place of the read
  input  logic        blank,       // channel disabled or symbol not valid: clear the state
  input  logic        idle,
  input  logic [6:0]  slot,
  input  logic [1:0]  align,
  input  logic [7:0]  phase0,      // the centre in EDR modes, else s0
  input  logic [7:0]  phase1,
  input  logic        low0,
  input  logic        low1,
  input  logic [3:0]  level1,      // magnitude level of s1
  input  logic        cfg_edr_en,
  input  logic [1:0]  cfg_loss_len,
  input  logic [11:0] cfg_max_sym,
  input  logic [3:0]  cfg_edr_thr,
  output logic [95:0] refused,     // write-back if the request is refused, valid after stage 7
  output logic [5:0]  acc_top,     // accumulator bits 33:28, which the guard layout drops
  output logic [1:0]  align_next,
  output logic        req_valid,
  output logic        req_retry,
  output logic [2:0]  req_type,
  output logic [4:0]  req_count,
  output logic [31:0] req_data,
  output logic        req_lost,
  output logic        found,
  output logic        wb_enable,
  output logic [6:0]  wb_slot,
  output logic        rq_idle,
  output logic [6:0]  high_slot    // address of the read of bits 95:64, in stage 3
);

  localparam logic [2:0] SEARCH = 3'd0;
  localparam logic [2:0] HEADER = 3'd1;
  localparam logic [2:0] GUARD = 3'd2;
  localparam logic [2:0] BR = 3'd3;
  localparam logic [2:0] EDR = 3'd4;
  localparam logic [2:0] END_BR = 3'd5;
  localparam logic [2:0] END_EDR = 3'd6;

  localparam logic [1:0] MOVE_INVALID = 2'd0;
  localparam logic [1:0] MOVE_NONE = 2'd1;
  localparam logic [1:0] MOVE_LOWERED = 2'd2;
  localparam logic [1:0] MOVE_SKIP = 2'd3;

  localparam logic [2:0] TYPE_BR = 3'd0;
  localparam logic [2:0] TYPE_EDR = 3'd1;
  localparam logic [2:0] TYPE_SYNC = 3'd2;
  localparam logic [2:0] TYPE_HEADER_END = 3'd3;
  localparam logic [2:0] TYPE_END = 3'd4;

  localparam logic [12:0] HEADER_SYMBOLS = 13'd58;
  localparam logic [12:0] SYNC_FIRST = 13'd64;
  localparam logic [12:0] SYNC_DECIDE = 13'd72;
  localparam logic [12:0] SYNC_LAST = 13'd73;
  localparam logic [9:0]  SYNC_MINUS = 10'b0001101010;  // sync changes of -3 pi/4, change 0 in bit 0

  // EDR decision bias by fraction, 1/8 LSB, entry m in bits 8m+7:8m (model/lane.py, BIAS_OWN,
  // BIAS_LAST and BIAS_OFFSET, which checks these lines)
  localparam logic [127:0] BIAS_OWN_4 = 128'h05f9f2eae3dfdddbdde0e4e9f0f9020e;
  localparam logic [127:0] BIAS_OWN_5 = 128'h1307fff8f1edebe8ebedf2f7fe06101c;
  localparam logic [127:0] BIAS_OWN_6 = 128'h150a02fbf4f1eeebeef1f5fb020a131f;
  localparam logic [127:0] BIAS_LAST_4 = 128'hfd0205080b0d0d0e0e0d0b09070300fb;
  localparam logic [127:0] BIAS_LAST_5 = 128'hf8fd0002050708090907060301fdfaf5;
  localparam logic [127:0] BIAS_LAST_6 = 128'hf7fcfe01040507090706050200fdf8f4;
  localparam logic [127:0] BIAS_OFFSET_4 = 128'h00fbf9f6f4f3f4f2f3f3f4f8f9fafe03;
  localparam logic [127:0] BIAS_OFFSET_5 = 128'h0603fffdfbfafaf9f9fafbffff02050a;
  localparam logic [127:0] BIAS_OFFSET_6 = 128'h080400fffdfbfafafdfbfe010104070b;
  localparam logic [127:0] BIAS_OWN = (TAPS == 4) ? BIAS_OWN_4 : ((TAPS == 6) ? BIAS_OWN_6 : BIAS_OWN_5);
  localparam logic [127:0] BIAS_LAST = (TAPS == 4) ? BIAS_LAST_4 : ((TAPS == 6) ? BIAS_LAST_6 : BIAS_LAST_5);
  localparam logic [127:0] BIAS_OFFSET = (TAPS == 4) ? BIAS_OFFSET_4 : ((TAPS == 6) ? BIAS_OFFSET_6 : BIAS_OFFSET_5);

  // FIELDS BY MODE

  // Each stage unpacks the fields that it uses from the state word it holds. Bits 95:64
  // arrive in stage 5, so earlier stages use no field that lies there.
  typedef struct packed {
    logic signed [9:0] time_now;   // centre, 1/256 sample from s0, -128 to 383
    logic signed [8:0] freq;
    logic [7:0]  bound;
    logic [7:0]  late;
    logic [7:0]  centre;
    logic [1:0]  move;
    logic        skip;
    logic        vote;
    logic        lock;
    logic [1:0]  loss;
    logic        retry;
    logic        head;
    logic        last;
    logic [11:0] syms;
    logic [5:0]  held;
    logic [39:0] acc;
    logic [3:0]  score;
    logic signed [6:0] sync_sum;
    logic signed [3:0] error_last;
    logic signed [1:0] sign_last;
  } fields_t;

  function automatic fields_t unpack(input logic [95:0] word);
    fields_t f;
    f.time_now = 10'(signed'({1'b0, 9'({word[10:3] + 8'd128, 1'b0})})) - 10'sd128;
    f.freq = signed'(word[21:13]);
    f.bound = word[29:22];
    f.late = word[37:30];
    f.centre = 8'd0;
    f.move = word[12:11];
    f.skip = 1'b0;
    f.vote = 1'b0;
    f.lock = 1'b0;
    f.loss = word[39:38];
    f.retry = word[40];
    f.head = word[41];
    f.last = word[42];
    f.syms = word[54:43];
    f.held = word[60:55];
    f.acc = {6'd0, word[94:61]};
    f.score = 4'd0;
    f.sync_sum = 7'sd0;
    f.error_last = 4'sd0;
    f.sign_last = 2'sd0;
    case (word[2:0])
      SEARCH: begin
        f.time_now = 10'(signed'({1'b0, 9'({word[7:3] + 5'd16, 4'b0000})})) - 10'sd128;
        f.freq = 9'(signed'({word[18:12], 2'b00}));
        f.bound = {word[25:19], 1'b0};
        f.late = {word[32:26], 1'b0};
        f.move = word[10:9];
        f.vote = word[11];
        f.lock = word[8];
        f.loss = 2'd0;
        f.retry = 1'b0;
        f.head = 1'b0;
        f.last = word[95];
        f.syms = 12'd0;
        f.held = 6'd0;
        f.acc = '0;
      end
      GUARD: begin
        f.bound = {word[28:22], 1'b0};
        f.late = {word[35:29], 1'b0};
        f.centre = {word[42:36], 1'b0};
        f.loss = word[44:43];
        f.retry = word[45];
        f.head = word[46];
        f.last = word[47];
        f.syms = 12'(word[51:48]) + 12'd58;
        f.held = {1'b0, word[56:52]};
        f.acc = {12'd0, word[84:57]};
        f.score = word[88:85];
        f.sync_sum = signed'(word[95:89]);
      end
      EDR, END_EDR: begin
        f.freq = signed'(word[20:12]);
        f.bound = 8'd0;
        f.late = 8'd0;
        f.centre = word[28:21];
        f.move = MOVE_NONE;
        f.skip = word[11];
        f.error_last = signed'(word[32:29]);
        f.sign_last = signed'(word[34:33]);
        f.loss = word[36:35];
        f.retry = word[37];
        f.head = 1'b0;
        f.last = 1'b0;
        f.syms = word[49:38];
        f.held = word[55:50];
        f.acc = word[95:56];
      end
      default: begin
      end
    endcase
    return f;
  endfunction

  // STAGE 1: UNPACK, CARRIER, PHASE DIFFERENCES

  logic [2:0]  mode;
  logic        edr;
  logic        in_guard;
  logic        receiving;
  /* verilator lint_off UNUSEDSIGNAL */
  fields_t     f1;          // a few fields of each word are used here
  /* verilator lint_on UNUSEDSIGNAL */

  assign mode = state[2:0];
  assign edr = (mode == EDR) || (mode == END_EDR);
  assign in_guard = mode == GUARD;
  assign receiving = (mode == HEADER) || in_guard || (mode == BR) || (mode == EDR);
  assign f1 = unpack({32'd0, state});

  logic signed [9:0]  time_now;
  logic signed [8:0] freq;
  logic [7:0]  bound;
  logic [7:0]  late;
  logic [7:0]  centre;
  logic [1:0]  move;
  logic        skip;
  logic [1:0]  loss;
  logic        retry;
  logic        head;
  logic [11:0] syms;
  logic [3:0]  fraction;

  assign time_now = f1.time_now;
  assign freq = f1.freq;
  assign bound = f1.bound;
  assign late = f1.late;
  assign centre = f1.centre;
  assign move = f1.move;
  assign skip = f1.skip;
  assign loss = f1.loss;
  assign retry = f1.retry;
  assign head = f1.head;
  assign syms = f1.syms;

  // The offset's product for the EDR decision bias is formed here, a stage ahead of the
  // other bias terms, to keep the multiply off the path into stage 2.
  logic signed [13:0] offset_product;

  assign offset_product = 14'(signed'(BIAS_OFFSET[8 * fraction +: 5])) * 14'(freq);

  // the same fraction as the interpolator's, held at the pair's ends
  always_comb begin
    if (time_now < 10'sd0) begin
      fraction = 4'd0;
    end else if (time_now >= 10'sd256) begin
      fraction = 4'd15;
    end else begin
      fraction = time_now[7:4];
    end
  end

  logic no_symbol;
  logic low;
  logic carrier;
  logic loss_end;
  logic [1:0] loss_next;
  logic taking;
  logic [12:0] index;

  assign no_symbol = edr ? skip : (move == MOVE_SKIP);
  assign low = edr ? low0 : (low0 && low1);
  assign carrier = edr ? !low0 : !(low0 || low1);
  assign loss_end = receiving && low && (loss == (cfg_loss_len - 2'd1));
  assign loss_next = low ? loss + 2'd1 : 2'd0;
  assign taking = receiving && !loss_end;
  assign index = {1'b0, syms} + {12'd0, taking};

  logic signed [7:0] diff_late;    // p0 - L
  logic signed [7:0] diff_pair;    // p1 - p0
  logic signed [7:0] diff_centre;  // p0 - C

  assign diff_late = signed'(phase0 - late);
  assign diff_pair = signed'(phase1 - phase0);
  assign diff_centre = signed'(phase0 - centre);

  // In the first search symbols after a low one, window bits 25:0 (state bits 58:33) hold the
  // offset estimate's fields (plan, State layout). Bits 95:64 of the marker's region arrive
  // in stage 5, which confirms it.
  logic        opening_low;     // window bits 30:26 clear
  logic        estimate_ready;
  logic [7:0]  newest;
  logic signed [7:0] diff_open;  // change over four samples

  assign opening_low = (mode == SEARCH) && (state[63:59] == 5'd0);
  assign estimate_ready = opening_low && carrier && state[40] && ((move == MOVE_NONE) || (move == MOVE_LOWERED));
  assign newest = (move == MOVE_LOWERED) ? phase0 : phase1;
  assign diff_open = signed'(newest - {state[39:33], 1'b0});

  // stage 1 registers
  logic [63:0] s1_state;
  logic        s1_fresh;
  logic        s1_blank;
  logic        s1_idle;
  logic [6:0]  s1_slot;
  logic [1:0]  s1_align;
  logic [3:0]  s1_fraction;
  logic signed [13:0] s1_offset_product;
  logic signed [8:0] s1_freq;
  logic [7:0]  s1_bound;
  logic [7:0]  s1_late;
  logic [7:0]  s1_centre;
  logic [7:0]  s1_phase0;
  logic [7:0]  s1_phase1;
  logic [1:0]  s1_move;
  logic [1:0]  s1_loss;
  logic        s1_retry;
  logic        s1_head;
  logic        s1_no_symbol;
  logic        s1_low;
  logic        s1_carrier;
  logic        s1_loss_end;
  logic        s1_taking;
  logic [12:0] s1_index;
  logic signed [7:0] s1_diff_late;
  logic signed [7:0] s1_diff_pair;
  logic signed [7:0] s1_diff_centre;
  logic        s1_opening_low;
  logic        s1_estimate_ready;
  logic signed [7:0] s1_diff_open;
  logic [3:0]  s1_level1;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      s1_opening_low <= opening_low;
      s1_estimate_ready <= estimate_ready;
      s1_diff_open <= diff_open;
      s1_level1 <= level1;
      s1_state <= state;
      s1_fresh <= fresh;
      s1_blank <= blank;
      s1_idle <= idle;
      s1_slot <= slot;
      s1_align <= align;
      s1_fraction <= fraction;
      s1_freq <= freq;
      s1_offset_product <= offset_product;
      s1_bound <= bound;
      s1_late <= late;
      s1_centre <= centre;
      s1_phase0 <= phase0;
      s1_phase1 <= phase1;
      s1_move <= move;
      s1_loss <= loss_next;
      s1_retry <= retry;
      s1_head <= head;
      s1_no_symbol <= no_symbol;
      s1_low <= low;
      s1_carrier <= carrier;
      s1_loss_end <= loss_end;
      s1_taking <= taking;
      s1_index <= index;
      s1_diff_late <= diff_late;
      s1_diff_pair <= diff_pair;
      s1_diff_centre <= diff_centre;
    end
  end

  // STAGE 2: PRODUCTS WITH THE FRACTION, EDR CHANGE, HALF-SYMBOL CHANGES

  logic        lowered;
  logic [5:0]  weight;
  logic signed [13:0] boundary_step;     // (p0 - L) m, or (p0 - L) (48 + m) when lowered
  logic signed [12:0] centre_step;       // (p1 - p0) fraction
  logic signed [10:0] ahead;             // 8 (p0 - L), the change ahead of s0
  logic signed [10:0] behind;            // 8 (p1 - p0), the change behind it
  logic signed [11:0] slope;             // behind - ahead
  logic signed [10:0] edr_change;

  assign lowered = s1_move == MOVE_LOWERED;
  assign weight = lowered ? 6'd48 + {2'b00, s1_fraction} : {2'b00, s1_fraction};
  assign boundary_step = 14'(s1_diff_late) * signed'({8'd0, weight});
  assign centre_step = 13'(s1_diff_pair) * signed'({1'b0, s1_fraction});
  assign ahead = {s1_diff_late, 3'b000};
  assign behind = {s1_diff_pair, 3'b000};
  assign slope = 12'(behind) - 12'(ahead);
  assign edr_change = 11'({s1_diff_centre, 3'b000}) - 11'(s1_freq);

  // offset estimate: the mean of two that agree, else this one alone
  logic signed [6:0]  open_last;     // change of the last estimate made
  logic signed [8:0]  open_gap;
  logic signed [7:0]  open_sum;
  logic        open_made;
  logic        open_agree;
  logic        open_first;
  logic signed [8:0]  open_freq;
  logic [3:0]  open_level;       // the weaker of the newest s1 and the one before it
  logic        open_stronger;    // two levels above the last estimate made: the earlier ones drop

  assign open_last = signed'(s1_state[48:42]);
  assign open_gap = 9'(s1_diff_open) - 9'(open_last);
  assign open_sum = s1_diff_open + 8'(open_last);
  assign open_made = s1_estimate_ready && (s1_diff_open <= 8'sd48) && (s1_diff_open >= -8'sd48);
  assign open_level = (s1_level1 < s1_state[52:49]) ? s1_level1 : s1_state[52:49];
  assign open_stronger = {1'b0, open_level} >= {1'b0, s1_state[58:55]} + 5'd2;
  assign open_first = !s1_state[41] || open_stronger;
  assign open_agree = !open_first && (open_gap <= 9'sd12) && (open_gap >= -9'sd12);
  assign open_freq = open_agree ? {open_sum, 1'b0} : {s1_diff_open[6:0], 2'b00};

  // EDR decision bias for each boundary sine (3, 7, -3 and -7 eighths): the own change's
  // term rounded, plus the last change's
  logic signed [7:0]  bias_own;
  logic signed [6:0]  bias_last;
  logic signed [6:0]  bias_sign;
  logic signed [10:0] own_3;
  logic signed [10:0] own_7;
  logic signed [6:0]  bias_plus3;
  logic signed [6:0]  bias_plus7;
  logic signed [6:0]  bias_minus3;
  logic signed [6:0]  bias_minus7;

  assign bias_own = signed'(BIAS_OWN[8 * s1_fraction +: 8]);
  assign bias_last = signed'(BIAS_LAST[8 * s1_fraction +: 7]);
  assign bias_sign = s1_state[34] ? -bias_last : (s1_state[33] ? bias_last : 7'sd0);
  assign own_3 = 11'(bias_own) * 11'sd3;
  assign own_7 = 11'(bias_own) * 11'sd7;
  assign bias_plus3 = 7'((own_3 + 11'sd4) >>> 3) + bias_sign;
  assign bias_plus7 = 7'((own_7 + 11'sd4) >>> 3) + bias_sign;
  assign bias_minus3 = 7'((11'sd4 - own_3) >>> 3) + bias_sign;
  assign bias_minus7 = 7'((11'sd4 - own_7) >>> 3) + bias_sign;

  // the offset's term for each boundary cosine (7, 3, -3 and -7 eighths), rounded
  logic signed [16:0] offset_3;
  logic signed [16:0] offset_7;
  logic signed [5:0]  offset_plus3;
  logic signed [5:0]  offset_plus7;
  logic signed [5:0]  offset_minus3;
  logic signed [5:0]  offset_minus7;

  assign offset_3 = 17'(s1_offset_product) * 17'sd3;
  assign offset_7 = 17'(s1_offset_product) * 17'sd7;
  assign offset_plus3 = 6'((offset_3 + 17'sd512) >>> 10);
  assign offset_plus7 = 6'((offset_7 + 17'sd512) >>> 10);
  assign offset_minus3 = 6'((17'sd512 - offset_3) >>> 10);
  assign offset_minus7 = 6'((17'sd512 - offset_7) >>> 10);

  logic signed [13:0] s2_boundary_step;
  logic signed [12:0] s2_centre_step;
  logic signed [6:0]  s2_bias_plus3;
  logic signed [6:0]  s2_bias_plus7;
  logic signed [6:0]  s2_bias_minus3;
  logic signed [6:0]  s2_bias_minus7;
  logic signed [5:0]  s2_offset_plus3;
  logic signed [5:0]  s2_offset_plus7;
  logic signed [5:0]  s2_offset_minus3;
  logic signed [5:0]  s2_offset_minus7;
  logic signed [8:0]  s2_open_freq;
  logic        s2_open_made;
  logic        s2_open_restart;
  logic        s2_open_agree;
  logic        s2_open_alone;
  logic signed [10:0] s2_before;
  logic signed [11:0] s2_slope;
  logic signed [10:0] s2_edr_change;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      s2_boundary_step <= boundary_step;
      s2_centre_step <= centre_step;
      s2_bias_plus3 <= bias_plus3;
      s2_bias_plus7 <= bias_plus7;
      s2_bias_minus3 <= bias_minus3;
      s2_bias_minus7 <= bias_minus7;
      s2_offset_plus3 <= offset_plus3;
      s2_offset_plus7 <= offset_plus7;
      s2_offset_minus3 <= offset_minus3;
      s2_offset_minus7 <= offset_minus7;
      s2_before <= ahead;
      s2_slope <= slope;
      s2_edr_change <= edr_change;
      s2_open_freq <= open_freq;
      s2_open_made <= open_made;
      s2_open_restart <= open_made && open_stronger;
      s2_open_agree <= open_made && (!s1_state[53] || open_stronger) && open_agree;
      s2_open_alone <= open_made && (!s1_state[53] || open_stronger) && !open_agree;
    end
  end

  // STAGE 3: INTERPOLATED PHASES, SLOPE PRODUCTS, DPSK DECISION

  logic [7:0]  boundary;
  logic [7:0]  centre_phase;
  logic signed [16:0] slope_early;       // (m - 8) slope
  logic [2:0]  code;
  logic signed [10:0] residual;
  logic signed [3:0]  error_now;
  logic signed [1:0]  sign_now;

  // A lowered pair follows a sample that no slot reads. Its boundary is the mean of the one
  // interpolated from L and the one taken back from s0 along the pair's own change
  // (L + (dL (48 + m) - 32 dP + 2 dP m + 32) >> 6): the first misses a turn of the phase at
  // the missing sample, the second doubles the noise.
  logic signed [15:0] lowered_sum;

  assign lowered_sum = 16'(s2_boundary_step) + (16'(s2_centre_step) <<< 1) - (16'(s1_diff_pair) <<< 5) + 16'sd32;
  assign boundary = s1_late + (lowered ? 8'(lowered_sum >>> 6) : 8'(14'(s2_boundary_step + 14'sd8) >>> 4));

  assign centre_phase = s1_phase0 + 8'(13'(s2_centre_step + 13'sd8) >>> 4);
  assign slope_early = 17'(s2_slope) * (17'(signed'({1'b0, s1_fraction})) - 17'sd8);

  // The boundary between the two codes nearest the change moves by the bias of their mean
  // sine and cosine. The tenth sync change is decided as the expected +3 pi/4.
  logic signed [7:0]  bias;
  logic signed [10:0] biased_change;

  always_comb begin
    case (s2_edr_change[10:8])
      3'd0:    bias = 8'(s2_bias_plus3) + 8'(s2_offset_plus7);
      3'd1:    bias = 8'(s2_bias_plus7) + 8'(s2_offset_plus3);
      3'd2:    bias = 8'(s2_bias_plus7) + 8'(s2_offset_minus3);
      3'd3:    bias = 8'(s2_bias_plus3) + 8'(s2_offset_minus7);
      3'd4:    bias = 8'(s2_bias_minus3) + 8'(s2_offset_minus7);
      3'd5:    bias = 8'(s2_bias_minus7) + 8'(s2_offset_minus3);
      3'd6:    bias = 8'(s2_bias_minus7) + 8'(s2_offset_plus3);
      default: bias = 8'(s2_bias_minus3) + 8'(s2_offset_plus7);
    endcase
  end

  assign biased_change = s2_edr_change - 11'(bias);
  assign code = (s1_index == SYNC_LAST) ? 3'd3 : 3'(11'(biased_change + 11'sd128) >>> 8);
  assign residual = s2_edr_change - 11'({code, 8'd0});

  // the tenth sync change still spans the switch's move, so it gives no timing error
  always_comb begin
    if (s1_index == SYNC_LAST) begin
      error_now = 4'sd0;
    end else if ((residual >>> 4) > 11'sd7) begin
      error_now = 4'sd7;
    end else if ((residual >>> 4) < -11'sd8) begin
      error_now = -4'sd8;
    end else begin
      error_now = 4'(residual >>> 4);
    end
    if ((code == 3'd0) || (code == 3'd4)) begin
      sign_now = 2'sd0;
    end else if (code < 3'd4) begin
      sign_now = 2'sd1;
    end else begin
      sign_now = -2'sd1;
    end
  end

  logic [63:0] s3_state;
  logic        s3_fresh;
  logic        s3_blank;
  logic        s3_idle;
  logic [6:0]  s3_slot;
  logic [1:0]  s3_align;
  logic signed [8:0] s3_freq;
  logic [7:0]  s3_bound;
  logic [7:0]  s3_centre;
  logic [7:0]  s3_phase0;
  logic [7:0]  s3_phase1;
  logic [1:0]  s3_move;
  logic [1:0]  s3_loss;
  logic        s3_retry;
  logic        s3_head;
  logic        s3_no_symbol;
  logic        s3_low;
  logic        s3_carrier;
  logic        s3_loss_end;
  logic        s3_taking;
  logic [12:0] s3_index;
  logic [7:0]  s3_boundary;
  logic [7:0]  s3_centre_phase;
  logic signed [16:0] s3_slope_early;
  logic [2:0]  s3_code;
  logic signed [10:0] s3_residual;
  logic signed [3:0]  s3_error_now;
  logic signed [1:0]  s3_sign_now;
  logic [6:0]  s3_late;          // L >> 1, for the window's scratch bits
  logic        s3_opening_low;
  logic signed [8:0]  s3_open_freq;
  logic        s3_open_made;
  logic        s3_open_restart;
  logic        s3_open_agree;
  logic        s3_open_alone;
  logic [6:0]  s3_diff_open;
  logic [3:0]  s3_level1;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      s3_late <= s1_late[7:1];
      s3_opening_low <= s1_opening_low;
      s3_open_freq <= s2_open_freq;
      s3_open_made <= s2_open_made;
      s3_open_restart <= s2_open_restart;
      s3_open_agree <= s2_open_agree;
      s3_open_alone <= s2_open_alone;
      s3_diff_open <= s1_diff_open[6:0];
      s3_level1 <= s1_level1;
      s3_state <= s1_state;
      s3_fresh <= s1_fresh;
      s3_blank <= s1_blank;
      s3_idle <= s1_idle;
      s3_slot <= s1_slot;
      s3_align <= s1_align;
      s3_freq <= s1_freq;
      s3_bound <= s1_bound;
      s3_centre <= s1_centre;
      s3_phase0 <= s1_phase0;
      s3_phase1 <= s1_phase1;
      s3_move <= s1_move;
      s3_loss <= s1_loss;
      s3_retry <= s1_retry;
      s3_head <= s1_head;
      s3_no_symbol <= s1_no_symbol;
      s3_low <= s1_low;
      s3_carrier <= s1_carrier;
      s3_loss_end <= s1_loss_end;
      s3_taking <= s1_taking;
      s3_index <= s1_index;
      s3_boundary <= boundary;
      s3_centre_phase <= centre_phase;
      s3_slope_early <= slope_early;
      s3_code <= code;
      s3_residual <= residual;
      s3_error_now <= error_now;
      s3_sign_now <= sign_now;
    end
  end

  assign high_slot = s1_slot;

  // STAGE 4: DECISION CHANGE, FREQUENCY AT BOUNDARY AND CENTRE, GUARD CHANGE

  /* verilator lint_off UNUSEDSIGNAL */
  fields_t     f3;          // a few fields of each word are used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  s3_mode;
  logic        s3_edr;
  logic signed [3:0] s3_error_last;
  logic signed [1:0] s3_sign_last;

  assign f3 = unpack({32'd0, s3_state});
  assign s3_mode = s3_state[2:0];
  assign s3_edr = (s3_mode == EDR) || (s3_mode == END_EDR);
  assign s3_error_last = f3.error_last;
  assign s3_sign_last = f3.sign_last;

  logic signed [10:0] decision_change;
  logic signed [13:0] at_boundary;
  logic signed [13:0] at_centre;
  logic signed [10:0] guard_change;
  logic signed [5:0]  edr_timing;

  logic signed [10:0] decision_raw;
  logic signed [13:0] boundary_raw;
  logic signed [13:0] centre_raw;
  logic signed [10:0] decision_open;
  logic signed [13:0] at_boundary_open;
  logic signed [13:0] at_centre_open;

  assign decision_raw = {8'(s3_boundary - s3_bound), 3'b000};
  assign boundary_raw = 14'(s2_before) + 14'(s3_slope_early >>> 4);
  // (m + 8) slope >> 4 is (m - 8) slope >> 4 plus the slope, exactly, since 16 slope is whole
  assign centre_raw = 14'(s2_before) + 14'(s2_slope) + 14'(s3_slope_early >>> 4);
  assign decision_change = decision_raw - 11'(s3_freq);
  assign at_boundary = boundary_raw - 14'(s3_freq >>> 1);
  assign at_centre = centre_raw - 14'(s3_freq >>> 1);

  // the same with the offset estimate of this symbol, chosen in stage 5
  assign decision_open = decision_raw - 11'(s3_open_freq);
  assign at_boundary_open = boundary_raw - 14'(s3_open_freq >>> 1);
  assign at_centre_open = centre_raw - 14'(s3_open_freq >>> 1);
  assign guard_change = 11'({8'(s3_centre_phase - s3_centre), 3'b000}) - 11'(s3_freq);

  always_comb begin
    edr_timing = 6'sd0;
    case (s3_sign_now)
      2'sd1: edr_timing = 6'(s3_error_last);
      -2'sd1: edr_timing = -6'(s3_error_last);
      default: edr_timing = 6'sd0;
    endcase
    case (s3_sign_last)
      2'sd1: edr_timing = edr_timing - 6'(s3_error_now);
      -2'sd1: edr_timing = edr_timing + 6'(s3_error_now);
      default: edr_timing = edr_timing;
    endcase
  end

  logic signed [10:0] s4_decision_change;
  logic signed [13:0] s4_at_boundary;
  logic signed [13:0] s4_at_centre;
  logic signed [10:0] s4_guard_change;
  logic signed [5:0]  s4_edr_timing;
  logic signed [10:0] s4_decision_open;
  logic signed [13:0] s4_at_boundary_open;
  logic signed [13:0] s4_at_centre_open;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      s4_decision_open <= decision_open;
      s4_at_boundary_open <= at_boundary_open;
      s4_at_centre_open <= at_centre_open;
      s4_decision_change <= decision_change;
      s4_at_boundary <= at_boundary;
      s4_at_centre <= at_centre;
      s4_guard_change <= guard_change;
      s4_edr_timing <= edr_timing;
    end
  end

  // STAGE 5: DECISION, TIMING STEP, VOTE, FREQUENCY, SYNC SCORE

  logic [31:0] high;
  /* verilator lint_off UNUSEDSIGNAL */
  fields_t     f5;          // a few fields of each word are used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s3_vote;
  logic        s3_lock;
  logic        s3_last;
  logic [3:0]  s3_score;

  assign high = s3_fresh ? 32'd0 : state_high;
  assign f5 = unpack({high, s3_state});
  assign s3_vote = f5.vote;
  assign s3_lock = f5.lock;
  assign s3_last = f5.last;
  assign s3_score = f5.score;

  logic        valid;
  logic        in_sync;

  assign valid = s3_carrier && (s3_move == MOVE_NONE);
  assign in_sync = (s3_mode == GUARD) && (s3_index >= SYNC_FIRST) && (s3_index <= SYNC_DECIDE);

  function automatic logic signed [9:0] limit_step(input logic signed [13:0] value);
    logic signed [13:0] clamped;
    clamped = (value > 14'sd127) ? 14'sd127 : ((value < -14'sd128) ? -14'sd128 : value);
    clamped = -clamped;
    if (clamped > 14'sd96) begin
      return 10'sd96;
    end else if (clamped < -14'sd96) begin
      return -10'sd96;
    end
    return 10'(clamped);
  endfunction

  // GFSK decision, loop step and acquisition vote for one value of F. Stage 5 forms them
  // with F and with the offset estimate, because bits 95:64 come from the memory half a
  // cycle late and must only pick between the two.
  typedef struct packed {
    logic              decision;
    logic signed [9:0] loop_step;   // the timing loop's step alone
    logic signed [9:0] step;        // with the acquisition step
    logic              vote;
    logic              lock;
    logic              plausible;   // |D| below 3 pi/4
    logic              loud;        // |fb| or |fc| above 40: the carrier is modulated
  } outcome_t;

  function automatic outcome_t gfsk_outcome(input logic signed [10:0] change,
                                            input logic signed [13:0] boundary_freq,
                                            input logic signed [13:0] centre_freq);
    outcome_t out;
    logic              upcoming;
    logic signed [13:0] magnitude_boundary;
    logic signed [13:0] magnitude_centre;
    logic signed [13:0] ted_error;
    logic signed [13:0] ted_shifted;
    logic              moved;
    logic              held;

    out.decision = !change[10];
    upcoming = !centre_freq[13];
    magnitude_boundary = boundary_freq[13] ? -boundary_freq : boundary_freq;
    magnitude_centre = centre_freq[13] ? -centre_freq : centre_freq;
    out.plausible = (change < 11'sd768) && (change > -11'sd768);
    out.loud = (magnitude_boundary > 14'sd40) || (magnitude_centre > 14'sd40);

    if (upcoming == out.decision) begin
      ted_error = 14'sd0;
    end else if (upcoming) begin
      ted_error = boundary_freq;
    end else begin
      ted_error = -boundary_freq;
    end
    ted_shifted = (s3_mode == SEARCH) ? (ted_error >>> 1) : (ted_error >>> 3);
    out.loop_step = 10'sd0;
    if (valid && !in_sync && (s3_mode != END_BR)) begin
      out.loop_step = limit_step(ted_shifted);
    end

    // A vote stands only while the loop leaves the lane where it was cast: a loop step
    // of 32 or more clears it, and its own symbol casts none.
    moved = (out.loop_step >= 10'sd32) || (out.loop_step <= -10'sd32);
    held = s3_vote && !moved;
    out.step = out.loop_step;
    out.vote = held;
    out.lock = s3_lock;
    if ((s3_mode == SEARCH) && valid) begin
      if (magnitude_boundary > (magnitude_centre <<< 1) + 14'sd32) begin
        if ((held || (magnitude_boundary > (magnitude_centre <<< 2) + 14'sd64)) && !s3_lock) begin
          out.lock = 1'b1;
          out.step = 10'sd256;
          out.vote = 1'b0;
        end else if (!moved) begin
          out.vote = 1'b1;
        end
      end else if (magnitude_centre > magnitude_boundary + 14'sd32) begin
        out.vote = 1'b0;
      end
    end
    return out;
  endfunction

  outcome_t    with_freq;
  outcome_t    with_estimate;

  assign with_freq = gfsk_outcome(s4_decision_change, s4_at_boundary, s4_at_centre);
  assign with_estimate = gfsk_outcome(s4_decision_open, s4_at_boundary_open, s4_at_centre_open);

  // D / 16 rounded to the nearest, so that the loop settles on the offset; a change of
  // 3 pi/4 or more, which no GFSK symbol makes, clears F in search
  logic signed [9:0] freq_sum;
  logic signed [8:0] freq_gfsk;
  logic signed [8:0] freq_moved;
  logic signed [8:0] freq_kept;
  logic signed [8:0] freq_estimate;

  assign freq_sum = 10'(s3_freq) + 10'((12'(s4_decision_change) + 12'sd8) >>> 4);
  assign freq_gfsk = (freq_sum > 10'sd255) ? 9'sd255 : ((freq_sum < -10'sd256) ? -9'sd256 : 9'(freq_sum));
  assign freq_moved = ((s3_mode == SEARCH) && !with_freq.plausible) ? 9'sd0 : freq_gfsk;
  assign freq_kept = ((s3_mode == SEARCH) && !with_freq.plausible) ? 9'sd0 : s3_freq;
  assign freq_estimate = with_estimate.plausible ? s3_open_freq : 9'sd0;

  logic signed [9:0]  edr_step;
  logic signed [7:0]  edr_doubled;

  always_comb begin
    edr_doubled = 8'(s4_edr_timing) <<< 1;
    if (edr_doubled > 8'sd96) begin
      edr_step = -10'sd96;
    end else if (edr_doubled < -8'sd96) begin
      edr_step = 10'sd96;
    end else begin
      edr_step = -10'(edr_doubled);
    end
  end

  // the marker's region: held at the newest place (opening), or moved by at most two (near)
  // or three (fast)
  logic        opening;
  logic        near;
  logic        fast;
  logic        made;
  logic        estimated;
  logic        had_estimate;
  logic        restart;
  logic        transition;
  logic        modulated;
  /* verilator lint_off UNUSEDSIGNAL */
  outcome_t    chosen;      // its plausible and loud flags are used before the choice
  /* verilator lint_on UNUSEDSIGNAL */

  assign opening = s3_opening_low && (high[30:0] == 31'd0);
  assign fast = s3_opening_low && (high[27:0] == 28'd0);
  assign near = s3_opening_low && (high[28:0] == 29'd0);
  assign restart = fast && s3_open_restart;
  assign had_estimate = s3_state[41] && !restart;
  assign made = fast && s3_open_made;
  assign estimated = fast && (s3_open_agree || (s3_open_alone && (near || !had_estimate)));
  assign chosen = estimated ? with_estimate : with_freq;
  assign transition = valid && (s3_mode != GUARD) && (s3_mode != END_BR) && (with_freq.decision != s3_last);
  assign modulated = (opening || restart) && (estimated ? (with_estimate.plausible && with_estimate.loud)
                                                      : (had_estimate && with_freq.plausible && with_freq.loud));

  logic signed [9:0]  step;
  logic        vote_next;
  logic        lock_next;
  logic signed [8:0]  freq_next;
  logic        bits_valid;
  logic [2:0]  bits;
  logic [3:0]  score_next;
  logic signed [10:0] sync_residual;
  logic        sync_weighted;

  always_comb begin
    step = 10'sd0;
    vote_next = s3_vote;
    lock_next = s3_lock;
    freq_next = s3_freq;
    bits_valid = 1'b0;
    bits = 3'd0;
    if (!s3_edr) begin
      // during the offset estimate only a symbol that makes one counts for the loop and the vote
      if (made || !fast) begin
        step = chosen.step;
        vote_next = chosen.vote;
        lock_next = chosen.lock;
      end
      if (estimated) begin
        freq_next = freq_estimate;
      end else if (transition && !fast) begin
        freq_next = freq_moved;
      end else begin
        freq_next = freq_kept;
      end
      bits_valid = 1'b1;
      bits = {2'b00, chosen.decision};
    end else begin
      if (s3_carrier && (s3_mode == EDR)) begin
        step = edr_step;
        if (s3_index > SYNC_LAST) begin
          if (s3_residual > 11'sd0) begin
            freq_next = (s3_freq == 9'sd255) ? s3_freq : s3_freq + 9'sd1;
          end else if (s3_residual < 11'sd0) begin
            freq_next = (s3_freq == -9'sd256) ? s3_freq : s3_freq - 9'sd1;
          end
        end
      end
      bits_valid = s3_index > SYNC_LAST;
      bits = s3_code;
    end
  end

  // sync changes: expected sign, and the last one beyond any GFSK symbol
  logic [3:0]  sync_position;
  logic        expect_minus;
  logic        sync_match;

  assign sync_position = 4'(s3_index - SYNC_FIRST);
  assign expect_minus = SYNC_MINUS[sync_position];
  always_comb begin
    if (s3_index == SYNC_DECIDE) begin
      sync_match = expect_minus ? (s4_guard_change <= -11'sd640) : (s4_guard_change >= 11'sd640);
    end else begin
      sync_match = expect_minus ? (s4_guard_change <= 11'sd0) : (s4_guard_change >= 11'sd0);
    end
  end

  assign score_next = s3_score + {3'd0, (s3_mode == GUARD) && s3_taking && in_sync && sync_match};
  assign sync_residual = s4_guard_change - (expect_minus ? 11'sd1280 : 11'sd768);
  assign sync_weighted = (s3_mode == GUARD) && s3_taking && (s3_index >= 13'd70) && (s3_index <= 13'd71);

  logic [95:0] s5_state;
  logic        s5_blank;
  logic        s5_idle;
  logic [6:0]  s5_slot;
  logic [1:0]  s5_align;
  logic [7:0]  s5_phase0;
  logic [7:0]  s5_phase1;
  logic [1:0]  s5_loss;
  logic        s5_retry;
  logic        s5_head;
  logic        s5_no_symbol;
  logic        s5_low;
  logic        s5_carrier;
  logic        s5_loss_end;
  logic        s5_taking;
  logic [12:0] s5_index;
  logic [7:0]  s5_boundary;
  logic [7:0]  s5_centre_phase;
  logic signed [3:0]  s5_error_now;
  logic signed [1:0]  s5_sign_now;
  logic signed [9:0]  s5_step;
  logic        s5_vote;
  logic        s5_lock;
  logic signed [8:0]  s5_freq;
  logic        s5_bits_valid;
  logic [2:0]  s5_bits;
  logic [3:0]  s5_score;
  logic signed [10:0] s5_sync_residual;
  logic        s5_sync_weighted;
  logic        s5_opening;
  logic        s5_restart;
  logic        s5_fast;
  logic        s5_modulated;
  logic        s5_estimate_made;
  logic        s5_made;
  logic        s5_agreed;
  logic [6:0]  s5_diff_open;
  logic [3:0]  s5_level1;
  logic [1:0]  s5_move;
  logic [6:0]  s5_late;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      s5_opening <= opening;
      s5_restart <= restart;
      s5_fast <= fast;
      s5_modulated <= modulated;
      s5_estimate_made <= had_estimate || (estimated && with_estimate.plausible);
      s5_made <= made;
      s5_agreed <= fast && s3_open_agree;
      s5_diff_open <= s3_diff_open;
      s5_level1 <= s3_level1;
      s5_move <= s3_move;
      s5_late <= s3_late;
      s5_state <= {high, s3_state};
      s5_blank <= s3_blank;
      s5_idle <= s3_idle;
      s5_slot <= s3_slot;
      s5_align <= s3_align;
      s5_phase0 <= s3_phase0;
      s5_phase1 <= s3_phase1;
      s5_loss <= s3_loss;
      s5_retry <= s3_retry;
      s5_head <= s3_head;
      s5_no_symbol <= s3_no_symbol;
      s5_low <= s3_low;
      s5_carrier <= s3_carrier;
      s5_loss_end <= s3_loss_end;
      s5_taking <= s3_taking;
      s5_index <= s3_index;
      s5_boundary <= s3_boundary;
      s5_centre_phase <= s3_centre_phase;
      s5_error_now <= s3_error_now;
      s5_sign_now <= s3_sign_now;
      s5_step <= step;
      s5_vote <= vote_next;
      s5_lock <= lock_next;
      s5_freq <= freq_next;
      s5_bits_valid <= bits_valid;
      s5_bits <= bits;
      s5_score <= score_next;
      s5_sync_residual <= sync_residual;
      s5_sync_weighted <= sync_weighted;
    end
  end

  // STAGE 6: SYNC WORD, ACCUMULATOR, SYNC SUM, NEXT CENTRE

  /* verilator lint_off UNUSEDSIGNAL */
  fields_t     f6;          // a few fields of each word are used here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  s5_mode;
  logic        s5_edr;
  logic signed [9:0] s5_time;
  logic [5:0]  s5_held;
  logic [39:0] s5_acc;
  logic signed [6:0] s5_sum;

  assign f6 = unpack(s5_state);
  assign s5_mode = s5_state[2:0];
  assign s5_edr = (s5_mode == EDR) || (s5_mode == END_EDR);
  assign s5_time = f6.time_now;
  assign s5_held = f6.held;
  assign s5_acc = f6.acc;
  assign s5_sum = f6.sync_sum;

  logic sync_word;

  lane_sync u_sync (
    .window    (s5_state[95:33]),
    .two       (1'b0),
    .decisions ({1'b0, s5_bits[0]}),
    .match     (sync_word)
  );

  logic [39:0] placed;
  logic [39:0] acc_taken;
  logic [5:0]  held_taken;
  logic        wide;
  logic        narrow;

  assign narrow = s5_mode == GUARD;
  assign wide = s5_edr;

  always_comb begin
    placed = '0;
    for (int k = 0; k < 40; k++) begin
      if ((k < 28) || (!narrow && (k < 34)) || wide) begin
        if (7'(k) == {1'b0, s5_held}) begin
          placed[k] = s5_bits[0];
        end
        if (wide && (7'(k) == {1'b0, s5_held} + 7'd1)) begin
          placed[k] = s5_bits[1];
        end
        if (wide && (7'(k) == {1'b0, s5_held} + 7'd2)) begin
          placed[k] = s5_bits[2];
        end
      end
    end
  end

  assign acc_taken = (s5_taking && s5_bits_valid) ? (s5_acc | placed) : s5_acc;
  assign held_taken = (s5_taking && s5_bits_valid) ? s5_held + (wide ? 6'd3 : 6'd1) : s5_held;

  logic signed [8:0] sum_total;
  logic signed [6:0] sum_next;

  assign sum_total = 9'(s5_sum) + 9'(s5_sync_residual >>> 3);
  assign sum_next = !s5_sync_weighted ? s5_sum
                  : ((sum_total > 9'sd63) ? 7'sd63 : ((sum_total < -9'sd64) ? -7'sd64 : 7'(sum_total)));

  logic signed [10:0] time_stepped;
  logic        max_end;

  assign time_stepped = 11'(s5_time) + 11'(s5_step);
  assign max_end = s5_taking && (s5_index[11:0] == cfg_max_sym);

  logic [5:0]  s6_held;
  logic [39:0] s6_acc;
  logic signed [6:0] s6_sum;
  logic        s6_sync_word;
  logic signed [10:0] s6_time;
  logic        s6_max_end;
  logic        s6_header_done;
  logic        s6_guard_done;

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      s6_held <= held_taken;
      s6_acc <= acc_taken;
      s6_sum <= sum_next;
      s6_sync_word <= sync_word;
      s6_time <= time_stepped;
      s6_max_end <= max_end;
      s6_header_done <= s5_index == HEADER_SYMBOLS;
      s6_guard_done <= s5_index == SYNC_DECIDE;
    end
  end

  // STAGE 7: MODE CHANGE, ALIGNMENT, REQUEST, PACK

  logic [2:0]  next_mode;
  logic        head_next;
  logic [1:0]  loss_out;
  logic        retry_out;
  logic [11:0] syms_out;
  logic [5:0]  held_out;
  logic [39:0] acc_out;
  logic signed [10:0] time_moved;
  logic [62:0] window_next;
  logic        vote_out;
  logic        lock_out;
  logic [3:0]  score_out;
  logic signed [6:0] sum_out;
  logic        search_reset;
  logic        sync_found;

  logic signed [10:0] sync_shift;      // 3 S

  assign sync_shift = (11'(s6_sum) <<< 1) + 11'(s6_sum);

  always_comb begin
    next_mode = s5_mode;
    head_next = s5_head;
    loss_out = s5_loss;
    retry_out = s5_retry;
    syms_out = s5_index[11:0];
    held_out = s6_held;
    acc_out = s6_acc;
    time_moved = s6_time;
    vote_out = s5_vote;
    lock_out = s5_lock;
    score_out = s5_score;
    sum_out = s6_sum;
    search_reset = 1'b0;
    sync_found = 1'b0;
    if (s5_mode == SEARCH) begin
      if (s5_low) begin
        search_reset = 1'b1;
        time_moved = 11'sd128;
        vote_out = 1'b0;
        lock_out = 1'b0;
      end else if (s6_sync_word) begin
        sync_found = 1'b1;
        // an acquisition step in the slot that completes the sync word comes too late for it
        if (s5_lock && !s5_state[8]) begin
          time_moved = s6_time - 11'sd256;
        end
        next_mode = HEADER;
        loss_out = 2'd0;
        retry_out = 1'b0;
        head_next = 1'b1;
        syms_out = 12'd0;
        held_out = 6'd32;
        acc_out = {8'd0, s5_bits[0], s5_state[95:65]};
      end
    end else if (s5_loss_end || s6_max_end) begin
      next_mode = s5_edr ? END_EDR : END_BR;
      if (s5_mode == GUARD) begin
        acc_out = {12'd0, s6_acc[27:0]};
      end
    end else if ((s5_mode == HEADER) && s6_header_done) begin
      next_mode = GUARD;
      head_next = 1'b1;
      score_out = 4'd0;
      sum_out = 7'sd0;
    end else if ((s5_mode == GUARD) && s6_guard_done) begin
      if (cfg_edr_en && (s5_score >= cfg_edr_thr)) begin
        next_mode = EDR;
        time_moved = s6_time - sync_shift;
        acc_out = '0;
        held_out = 6'd0;
      end else begin
        next_mode = BR;
        acc_out = {12'd0, s6_acc[27:0]};
      end
    end
  end

  // alignment with a hysteresis of an eighth of a sample
  logic signed [10:0] time_out;
  logic [1:0]  align_out;
  logic [1:0]  move_out;
  logic        lost;
  logic        raised;

  always_comb begin
    time_out = time_moved;
    align_out = s5_align;
    move_out = MOVE_NONE;
    lost = 1'b0;
    raised = 1'b0;
    if (search_reset) begin
      align_out = 2'd0;
      move_out = MOVE_INVALID;
    end else begin
      if (time_moved >= 11'sd288) begin
        time_out = time_moved - 11'sd256;
        if (s5_align != 2'd0) begin
          align_out = s5_align - 2'd1;
          move_out = MOVE_LOWERED;
        end else begin
          align_out = 2'd1;
          move_out = MOVE_SKIP;
        end
      end else if (time_moved < -11'sd32) begin
        time_out = time_moved + 11'sd256;
        if (s5_align != 2'd2) begin
          align_out = s5_align + 2'd1;
          raised = 1'b1;
        end else begin
          align_out = 2'd1;
          move_out = MOVE_LOWERED;
          lost = 1'b1;
        end
      end
      if (!s5_edr && !s5_carrier && (move_out == MOVE_NONE)) begin
        move_out = MOVE_INVALID;
      end
    end
  end

  // A low symbol leaves only the marker in the window. While the carrier is unmodulated the
  // marker stays at the newest place; after that it moves with the decisions.
  logic [62:0] window_shifted;
  logic [36:0] window_top;        // window bits 62:26
  logic [3:0]  estimate_level;
  logic        rising;
  logic        following;
  logic        after;             // the modulation began before this symbol
  logic        closed;
  logic        last_after;
  logic [6:0]  last_change;

  assign window_shifted = {s5_bits[0], s5_state[95:34]};
  // A restart that finds the carrier modulated makes this symbol the first modulated one.
  always_comb begin
    if ((s5_opening || s5_restart) && !s5_modulated) begin
      window_top = {1'b1, 36'd0};
    end else if (s5_restart) begin
      window_top = {s5_bits[0], 1'b1, 35'd0};
    end else begin
      window_top = window_shifted[62:26];
    end
  end

  // The channel filter's onset: a sample far weaker than the one two symbols later gives no
  // estimate, since its phase can stand half a turn from the carrier's.
  assign rising = {1'b0, s5_level1} >= {1'b0, s5_state[52:49]} + 5'd2;
  assign following = s5_carrier && (s5_move == MOVE_NONE) && !raised && !rising;

  // Two estimates that agree, both made after the first modulated symbol, end the estimate.
  // One made on that symbol can straddle the preamble's start, and so can the next.
  assign after = !s5_opening && !s5_restart;
  assign closed = (s5_state[53] && !s5_restart) || (s5_agreed && after && s5_state[54]);
  assign last_after = s5_made ? after : s5_state[54];
  assign last_change = s5_made ? s5_diff_open : s5_state[48:42];
  assign estimate_level = !s5_made ? s5_state[58:55]
                        : ((s5_level1 < s5_state[52:49]) ? s5_level1 : s5_state[52:49]);

  always_comb begin
    if (search_reset) begin
      window_next = {1'b1, 62'd0};
    end else if (s5_fast) begin
      window_next = {window_top, estimate_level, last_after, closed, s5_level1, last_change, s5_estimate_made, following,
                     s5_late};
    end else begin
      window_next = window_shifted;
    end
  end

  // request
  logic        request;
  logic        retry_flag;
  logic [2:0]  request_type;
  logic [4:0]  request_count;
  logic        ending;

  assign ending = (next_mode == END_BR) || (next_mode == END_EDR);

  always_comb begin
    request = 1'b0;
    request_type = TYPE_BR;
    request_count = 5'd0;
    if (next_mode != SEARCH) begin
      if (head_next) begin
        request = 1'b1;
        request_type = ({1'b0, syms_out} < HEADER_SYMBOLS) ? TYPE_SYNC : TYPE_HEADER_END;
        request_count = ({1'b0, syms_out} < HEADER_SYMBOLS) ? 5'd0 : 5'd26;
      end else if (held_out >= 6'd32) begin
        request = 1'b1;
        request_type = ((next_mode == EDR) || (next_mode == END_EDR)) ? TYPE_EDR : TYPE_BR;
      end else if (ending) begin
        request = 1'b1;
        request_type = TYPE_END;
        request_count = held_out[4:0];
      end
    end
  end

  assign retry_flag = retry_out || request;

  // pack
  logic [7:0]  time_capture;
  logic [4:0]  time_search;
  logic [7:0]  late_out;
  logic [95:0] packed_state;
  logic [6:0]  freq_search;

  assign time_capture = 8'((time_out + 11'sd128) >>> 1) - 8'd128;
  assign time_search = 5'((time_out + 11'sd128) >>> 4) - 5'd16;
  assign late_out = raised ? s5_phase0 : s5_phase1;
  logic signed [9:0]  freq_rounded;
  logic        stepped;

  assign freq_rounded = (10'(s5_freq) + 10'sd2) >>> 2;
  assign freq_search = (freq_rounded > 10'sd63) ? 7'sd63 : 7'(freq_rounded);
  assign stepped = s5_step == 10'sd256;

  always_comb begin
    packed_state = '0;
    packed_state[2:0] = next_mode;
    case (next_mode)
      SEARCH: begin
        packed_state[7:3] = time_search;
        packed_state[8] = lock_out;
        packed_state[10:9] = move_out;
        packed_state[11] = vote_out;
        packed_state[18:12] = freq_search;
        packed_state[25:19] = stepped ? s5_centre_phase[7:1] : s5_boundary[7:1];
        packed_state[32:26] = late_out[7:1];
        packed_state[95:33] = window_next;
      end
      GUARD: begin
        packed_state[10:3] = time_capture;
        packed_state[12:11] = move_out;
        packed_state[21:13] = s5_freq;
        packed_state[28:22] = s5_boundary[7:1];
        packed_state[35:29] = late_out[7:1];
        packed_state[42:36] = s5_centre_phase[7:1];
        packed_state[44:43] = loss_out;
        packed_state[45] = retry_flag;
        packed_state[46] = head_next;
        packed_state[47] = s5_bits[0];
        packed_state[51:48] = 4'(syms_out - 12'd58);
        packed_state[56:52] = held_out[4:0];
        packed_state[84:57] = acc_out[27:0];
        packed_state[88:85] = score_out;
        packed_state[95:89] = sum_out;
      end
      EDR, END_EDR: begin
        packed_state[10:3] = time_capture;
        packed_state[11] = move_out == MOVE_SKIP;
        packed_state[20:12] = s5_freq;
        packed_state[28:21] = s5_edr ? s5_phase0 : s5_centre_phase;
        packed_state[32:29] = s5_edr ? s5_error_now : 4'sd0;
        packed_state[34:33] = s5_edr ? s5_sign_now : 2'sd0;
        packed_state[36:35] = loss_out;
        packed_state[37] = retry_flag;
        packed_state[49:38] = syms_out;
        packed_state[55:50] = held_out;
        packed_state[95:56] = acc_out;
      end
      default: begin
        packed_state[10:3] = time_capture;
        packed_state[12:11] = move_out;
        packed_state[21:13] = s5_freq;
        packed_state[29:22] = s5_boundary;
        packed_state[37:30] = late_out;
        packed_state[39:38] = loss_out;
        packed_state[40] = retry_flag;
        packed_state[41] = head_next;
        packed_state[42] = s5_bits[0];
        packed_state[54:43] = syms_out;
        packed_state[60:55] = held_out;
        packed_state[94:61] = acc_out[33:0];
      end
    endcase
  end

  // SLOT WITHOUT A SYMBOL, BLANK SYMBOL, OUTPUT REGISTERS

  logic [95:0] skipped;

  always_comb begin
    skipped = s5_state;
    if (s5_edr) begin
      skipped[11] = 1'b0;
    end else if (s5_mode == SEARCH) begin
      skipped[10:9] = MOVE_LOWERED;
    end else begin
      skipped[12:11] = MOVE_LOWERED;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[7]) begin
      wb_slot <= s5_slot;
      wb_enable <= !s5_idle;
      rq_idle <= s5_idle;
      req_lost <= 1'b0;
      found <= 1'b0;
      req_valid <= 1'b0;
      req_retry <= 1'b0;
      req_type <= request_type;
      req_count <= request_count;
      req_data <= (request_type == TYPE_HEADER_END) ? {6'd0, acc_out[25:0]} : acc_out[31:0];
      acc_top <= acc_out[33:28];
      if (s5_blank) begin
        refused <= '0;
        align_next <= 2'd0;
      end else if (s5_no_symbol) begin
        refused <= skipped;
        align_next <= s5_align;
      end else begin
        refused <= packed_state;
        align_next <= align_out;
        req_valid <= request;
        req_retry <= request && retry_out;
        req_lost <= lost && (next_mode != SEARCH);
        found <= sync_found;
      end
    end
  end

  // The capture's order refuses a request at most twice in a row, which bounds the bits held.
  logic [5:0] held_limit;

  always_comb begin
    case (next_mode)
      GUARD: held_limit = 6'd28;
      EDR, END_EDR: held_limit = 6'd40;
      default: held_limit = 6'd34;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage[7] && !s5_blank && !s5_no_symbol && (next_mode != SEARCH)) begin
      held_in_range: assert (held_out <= held_limit);
    end
  end

endmodule
