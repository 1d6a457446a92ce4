// Demodulator lane: one channel symbol every other cycle, state written back LANE_WB cycles later.
module lane #(
  parameter int LANE_ID = 0,
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  input  logic        sym_ok,
  input  logic        sym_fresh,
  input  logic [6:0]  sym_slot,
  input  logic [1:0]  sym_align,
  input  logic [31:0] sym_s0,
  input  logic [31:0] sym_s1,
  input  logic [95:0] st_rdata,
  output logic        st_mid_en,
  output logic [6:0]  st_mid_addr,
  output logic        st_high_en,
  output logic [6:0]  st_high_addr,
  output logic        wb_valid,
  output logic [6:0]  wb_addr,
  output logic [95:0] wb_data,
  output logic [1:0]  wb_align,
  output logic        rq_phase,
  output logic        rq_valid,
  output logic        rq_retry,
  output logic [6:0]  rq_channel,
  output logic [2:0]  rq_type,
  output logic [4:0]  rq_count,
  output logic [31:0] rq_data,
  output logic        rq_lost,
  input  logic        grant,
  output logic        sync_found,
  input  logic        cfg_enable,
  input  logic        cfg_edr_en,
  input  logic [78:0] cfg_ch_en,
  input  logic [15:0] cfg_carrier_thr,
  input  logic [1:0]  cfg_loss_len,
  input  logic [11:0] cfg_max_sym,
  input  logic [3:0]  cfg_edr_thr
);

  // Cycle k after the symbol: s1 into the CORDIC in 1, the first sample in 4, phases in 9 and
  // 12, update in 12 to 18, request in 19, grant in 21, write-back in LANE_WB. State bits 31:0
  // come with the symbol, bits 63:32 in MID_DATA and bits 95:64 in HIGH_DATA.
  localparam int LANE_WB = 22;
  localparam int MID_DATA = 11;
  localparam int HIGH_DATA = 16;
  localparam int REQUEST_DELAY = 19;
  localparam int GRANT_CYCLE = 21;
  localparam logic [6:0] IDLE_SLOT = 7'd79;
  localparam logic [2:0] SEARCH = 3'd0;
  localparam logic [2:0] GUARD = 3'd2;
  localparam logic [2:0] EDR = 3'd4;
  localparam logic [2:0] END_EDR = 3'd6;
  localparam logic [2:0] TYPE_HEADER_END = 3'd3;
  localparam logic [2:0] TYPE_END = 3'd4;

  // SYMBOL SCHEDULE

  logic              take;
  logic [LANE_WB:1]  stage;        // stage[k]: a symbol taken k cycles ago

  assign take = sym_valid && (sym_slot[0] == LANE_ID[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[LANE_WB - 1:1], take};
    end
  end

  // INPUT REGISTERS

  logic [127:0] ch_en_wide;
  logic         enabled;

  assign ch_en_wide = {49'd0, cfg_ch_en};
  assign enabled = cfg_enable && ch_en_wide[sym_slot];

  logic [31:0] in_s0;
  logic [31:0] in_s1;
  logic [31:0] in_state;
  logic [6:0]  in_slot;
  logic [1:0]  in_align;
  logic        in_blank;
  logic        in_fresh;

  always_ff @(posedge clk) begin
    if (take) begin
      in_s0 <= sym_s0;
      in_s1 <= sym_s1;
      in_state <= sym_fresh ? 32'd0 : st_rdata[31:0];
      in_slot <= sym_slot;
      in_align <= sym_align;
      in_blank <= !sym_ok || !enabled;
      in_fresh <= sym_fresh;
    end
  end

  // CENTRE FRACTION AND INTERPOLATION

  // The fraction is the centre's sixteenth within the pair. GFSK modes hold it at the pair's
  // ends while the centre stands outside; EDR modes read up to two sixteenths beyond them
  // (t of -32 to 287), so the interpolation there runs from the nearer sample of the pair
  // along the pair's change. Other modes interpolate at fraction 0, which gives s0 exactly.
  logic [2:0]        in_mode;
  logic signed [9:0] in_time;
  logic signed [5:0] reach;       // t >> 4 within -2 to 17
  logic [3:0]        fraction;
  logic              from_s1;
  logic              backward;
  logic              in_edr;

  assign in_mode = in_state[2:0];
  assign in_edr = (in_mode == EDR) || (in_mode == END_EDR);

  always_comb begin
    if (in_mode == SEARCH) begin
      in_time = 10'(signed'({1'b0, 9'({in_state[7:3] + 5'd16, 4'b0000})})) - 10'sd128;
    end else begin
      in_time = 10'(signed'({1'b0, 9'({in_state[10:3] + 8'd128, 1'b0})})) - 10'sd128;
    end
    if (in_time < -10'sd32) begin
      reach = -6'sd2;
    end else if (in_time >= 10'sd288) begin
      reach = 6'sd17;
    end else begin
      reach = 6'(in_time >>> 4);
    end
    from_s1 = 1'b0;
    backward = 1'b0;
    if (reach < 6'sd0) begin
      fraction = 4'(-reach);
      backward = 1'b1;
    end else if (reach >= 6'sd16) begin
      fraction = 4'(reach - 6'sd16);
      from_s1 = 1'b1;
    end else begin
      fraction = 4'(reach);
    end
  end

  logic [3:0]  fraction_reg;
  logic        from_s1_reg;
  logic        backward_reg;

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      fraction_reg <= in_edr ? fraction : 4'd0;
      from_s1_reg <= in_edr && from_s1;
      backward_reg <= in_edr && backward;
    end
  end

  logic [31:0] centre;

  lane_interp u_interp (
    .clk      (clk),
    .enable   (stage[2]),
    .s0       (in_s0),
    .s1       (in_s1),
    .fraction (fraction_reg),
    .from_s1  (from_s1_reg),
    .backward (backward_reg),
    .centre   (centre)
  );

  // PHASE AND MAGNITUDE, s1 THEN THE FIRST SAMPLE

  // The CORDIC input is a plain register: s1 in cycle 1 and the first sample in cycle 4, so
  // the symbols of one lane never meet in it.
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    if (take) begin
      sample <= sym_s1;
    end else if (stage[3]) begin
      sample <= centre;
    end
  end

  logic [7:0] cordic_phase;
  logic       cordic_low;
  logic [3:0] cordic_level;

  lane_cordic u_cordic (
    .clk       (clk),
    .sample    (sample),
    .threshold (cfg_carrier_thr),
    .phase     (cordic_phase),
    .low       (cordic_low),
    .level     (cordic_level)
  );

  logic [7:0] phase1;
  logic       low1;
  logic [7:0] phase1_hold;
  logic       low1_hold;
  logic [3:0] level1;
  logic [3:0] level1_hold;

  always_ff @(posedge clk) begin
    if (stage[9]) begin
      phase1 <= cordic_phase;
      low1 <= cordic_low;
      level1 <= cordic_level;
    end
    if (stage[10]) begin
      phase1_hold <= phase1;
      low1_hold <= low1;
      level1_hold <= level1;
    end
  end

  // STATE PIPELINE TO THE UPDATE

  // Bits 31:0 move every second cycle, one step per symbol, and reach the update in cycle 12
  // with the first sample's phase. Bits 63:32 are read for that cycle alone.
  logic [31:0] state_pipe [1:5];
  logic [6:0]  slot_pipe [1:5];
  logic [1:0]  align_pipe [1:5];
  logic        blank_pipe [1:5];
  logic        fresh_pipe [1:5];

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      state_pipe[1] <= in_state;
      slot_pipe[1] <= in_slot;
      align_pipe[1] <= in_align;
      blank_pipe[1] <= in_blank;
      fresh_pipe[1] <= in_fresh;
    end
    for (int k = 2; k <= 5; k++) begin
      if (stage[2 * k]) begin
        state_pipe[k] <= state_pipe[k - 1];
        slot_pipe[k] <= slot_pipe[k - 1];
        align_pipe[k] <= align_pipe[k - 1];
        blank_pipe[k] <= blank_pipe[k - 1];
        fresh_pipe[k] <= fresh_pipe[k - 1];
      end
    end
  end

  // LATE STATE READS

  logic [31:0] state_mid;
  logic [6:0]  high_slot;

  assign st_mid_en = stage[MID_DATA - 2];
  assign st_mid_addr = slot_pipe[4];
  assign st_high_en = stage[HIGH_DATA - 2];
  assign st_high_addr = high_slot;

  always_ff @(posedge clk) begin
    if (stage[MID_DATA]) begin
      state_mid <= fresh_pipe[5] ? 32'd0 : st_rdata[63:32];
    end
  end

  // SYMBOL UPDATE

  logic [95:0] refused;
  logic [5:0]  acc_top;
  logic [1:0]  align_next;
  logic        req_valid;
  logic        req_retry;
  logic [2:0]  req_type;
  logic [4:0]  req_count;
  logic [31:0] req_data;
  logic        req_lost;
  logic        found;
  logic        wb_enable;
  logic [6:0]  wb_slot;
  logic        rq_idle;

  lane_update #(
    .TAPS (TAPS)
  ) u_update (
    .clk           (clk),
    .stage         (stage[18:12]),
    .state         ({state_mid, state_pipe[5]}),
    .state_high    (st_rdata[95:64]),
    .fresh         (fresh_pipe[5]),
    .blank         (blank_pipe[5]),
    .idle          (slot_pipe[5] == IDLE_SLOT),
    .slot          (slot_pipe[5]),
    .align         (align_pipe[5]),
    .phase0        (cordic_phase),
    .phase1        (phase1_hold),
    .low0          (cordic_low),
    .low1          (low1_hold),
    .level1        (level1_hold),
    .cfg_edr_en    (cfg_edr_en),
    .cfg_loss_len  (cfg_loss_len),
    .cfg_max_sym   (cfg_max_sym),
    .cfg_edr_thr   (cfg_edr_thr),
    .refused       (refused),
    .acc_top       (acc_top),
    .align_next    (align_next),
    .req_valid     (req_valid),
    .req_retry     (req_retry),
    .req_type      (req_type),
    .req_count     (req_count),
    .req_data      (req_data),
    .req_lost      (req_lost),
    .found         (found),
    .wb_enable     (wb_enable),
    .wb_slot       (wb_slot),
    .rq_idle       (rq_idle),
    .high_slot     (high_slot)
  );

  // RECORD REQUEST

  assign rq_phase = stage[REQUEST_DELAY];
  assign rq_valid = req_valid && !rq_idle;
  assign rq_retry = req_retry;
  assign rq_channel = wb_slot;
  assign rq_type = req_type;
  assign rq_count = req_count;
  assign rq_data = req_data;
  assign rq_lost = req_lost && !rq_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_found <= 1'b0;
    end else begin
      sync_found <= stage[REQUEST_DELAY] && found && !rq_idle;
    end
  end

  // GRANT AND WRITE-BACK

  // The grant turns the refused word into the granted one. A data record takes its bits out
  // of the accumulator and an end record returns the channel to search. Only a header that
  // ends into guard can hold accumulator bits that the refused word lacks (acc_top).
  function automatic logic [95:0] granted_word(input logic [95:0] word, input logic [2:0] kind,
                                               input logic [5:0] top);
    logic [39:0] acc;
    logic [39:0] acc_left;
    logic [5:0]  held;
    logic [5:0]  held_left;
    logic        header_end;
    logic [95:0] result;
    logic signed [8:0] freq;
    logic signed [9:0] freq_rounded;  // F / 4 to the nearest, for the search layout

    header_end = kind == TYPE_HEADER_END;
    case (word[2:0])
      GUARD: begin
        acc = {6'd0, top, word[84:57]};
        held = {1'b0, word[56:52]};
      end
      EDR, END_EDR: begin
        acc = word[95:56];
        held = word[55:50];
      end
      default: begin
        acc = {6'd0, word[94:61]};
        held = word[60:55];
      end
    endcase
    acc_left = header_end ? (acc >> 26) : (acc >> 32);
    held_left = held - (header_end ? 6'd26 : 6'd32);

    freq = (word[2:0] == END_EDR) ? word[20:12] : word[21:13];
    freq_rounded = (10'(freq) + 10'sd2) >>> 2;

    result = word;
    if (kind == TYPE_END) begin
      result = '0;
      result[18:12] = (freq_rounded > 10'sd63) ? 7'sd63 : 7'(freq_rounded);
    end else begin
      case (word[2:0])
        GUARD: begin
          result[46:45] = 2'b00;
          result[56:52] = held_left[4:0];
          result[84:57] = acc_left[27:0];
        end
        EDR, END_EDR: begin
          result[37] = 1'b0;
          result[55:50] = held_left;
          result[95:56] = acc_left;
        end
        default: begin
          result[41:40] = 2'b00;
          result[60:55] = held_left;
          result[94:61] = acc_left[33:0];
        end
      endcase
    end
    return result;
  endfunction

  logic        held_request;
  logic [2:0]  wb_kind;
  logic [5:0]  wb_top;
  logic        wb_live;

  always_ff @(posedge clk) begin
    if (stage[GRANT_CYCLE - 1]) begin
      held_request <= req_valid;
      wb_addr <= wb_slot;
      wb_data <= refused;
      wb_align <= align_next;
      wb_kind <= req_type;
      wb_top <= acc_top;
    end else if (stage[GRANT_CYCLE] && grant && held_request) begin
      wb_data <= granted_word(wb_data, wb_kind, wb_top);
      wb_align <= (wb_kind == TYPE_END) ? 2'd0 : wb_align;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_live <= 1'b0;
    end else if (stage[GRANT_CYCLE - 1]) begin
      wb_live <= wb_enable;
    end
  end

  assign wb_valid = stage[LANE_WB] && wb_live;

endmodule
