`timescale 1ns/1ps

module btrx_tb;

  // SIZES
  localparam int CHANNELS    = 79;
  localparam int ADC_DEPTH   = 1 << 18;
  localparam int EXP_DEPTH   = 1 << 18;
  localparam int RAW_DEPTH   = 1 << 14;
  localparam int REC_DEPTH   = 1 << 17;
  localparam int PKT_DEPTH   = 4096;
  localparam int HEADER_BITS = 58;

  // RECORD TYPES
  localparam logic [2:0] REC_BR     = 3'd0;
  localparam logic [2:0] REC_EDR    = 3'd1;
  localparam logic [2:0] REC_SYNC   = 3'd2;
  localparam logic [2:0] REC_HEADER = 3'd3;
  localparam logic [2:0] REC_END    = 3'd4;
  localparam logic [2:0] REC_RAW    = 3'd5;
  localparam logic [2:0] REC_TIME   = 3'd6;
  localparam logic [2:0] REC_LOSS   = 3'd7;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_CH_EN0    = 12'h010;
  localparam logic [11:0] REG_CH_EN1    = 12'h014;
  localparam logic [11:0] REG_CH_EN2    = 12'h018;
  localparam logic [11:0] REG_AGC_CFG   = 12'h020;
  localparam logic [11:0] REG_CARRIER   = 12'h024;
  localparam logic [11:0] REG_MAXLEN    = 12'h028;
  localparam logic [11:0] REG_EDR       = 12'h02c;
  localparam logic [11:0] REG_TIME_LO   = 12'h030;
  localparam logic [11:0] REG_TIME_HI   = 12'h034;
  localparam logic [11:0] REG_STATUS    = 12'h100;
  localparam logic [11:0] REG_AGC_CODE  = 12'h104;
  localparam logic [11:0] REG_DROP      = 12'h108;
  localparam logic [11:0] REG_RECORDS   = 12'h10c;
  localparam logic [11:0] REG_SYNCS     = 12'h110;
  localparam logic [11:0] REG_TIME_NOW0 = 12'h114;
  localparam logic [11:0] REG_TIME_NOW1 = 12'h118;
  localparam logic [11:0] REG_ID        = 12'h1fc;
  localparam int          REGISTERS     = 18;

  localparam logic [31:0] STATUS_VALID   = 32'h1;
  localparam logic [31:0] STATUS_BUSY    = 32'h2;
  localparam logic [31:0] STATUS_PENDING = 32'h4;

  // address, reset value, bits that read back
  function automatic logic [11:0] reg_addr(input int index);
    logic [11:0] table_addr [0:REGISTERS-1];
    table_addr = '{REG_CTRL, REG_CH_EN0, REG_CH_EN1, REG_CH_EN2, REG_AGC_CFG, REG_CARRIER, REG_MAXLEN, REG_EDR,
                   REG_TIME_LO, REG_TIME_HI, REG_STATUS, REG_AGC_CODE, REG_DROP, REG_RECORDS, REG_SYNCS,
                   REG_TIME_NOW0, REG_TIME_NOW1, REG_ID};
    return table_addr[index];
  endfunction

  function automatic logic [31:0] reg_reset(input int index);
    logic [31:0] table_reset [0:REGISTERS-1];
    table_reset = '{32'h0000_0000, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_7fff, 32'h0000_000a, 32'h0002_0100,
                    32'h0000_0fff, 32'h0000_0009, 32'h0000_0000, 32'h0000_0000, 32'h0000_0004, 32'h0, 32'h0,
                    32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    return table_reset[index];
  endfunction

  function automatic logic [31:0] reg_mask(input int index);
    logic [31:0] table_mask [0:REGISTERS-1];
    table_mask = '{32'h0000_7f07, 32'hffff_ffff, 32'hffff_ffff, 32'h0000_7fff, 32'h0000_000f, 32'h0003_ffff,
                   32'h0000_0fff, 32'h0000_000f, 32'hffff_ffff, 32'h0000_ffff, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                   32'h0, 32'h0, 32'h0};
    return table_mask[index];
  endfunction

  localparam int CONFIG_REGISTERS = 10;

  function automatic logic [31:0] reg_stored(input int index, input logic [31:0] data);
    logic [31:0] value;
    value = data & reg_mask(index);
    if (reg_addr(index) == REG_AGC_CFG && value < 32'd4)
      value = 32'd4;
    return value;
  endfunction

  // PORTS
  logic        clk         = 1'b0;
  logic        pclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic [7:0]  adc_i       = 8'd0;
  logic [7:0]  adc_q       = 8'd0;
  wire  [5:0]  adc_agc;
  wire  [63:0] cap_data;
  wire         cap_valid;
  logic        cap_ready   = 1'b0;
  logic [11:0] apb_paddr   = 12'd0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en     = 1'b0;
  logic        scan_mode   = 1'b0;
  logic [8:0]  scan_in     = 9'd0;
  wire  [8:0]  scan_out;

  btrx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_i       (adc_i),
    .adc_q       (adc_q),
    .adc_agc     (adc_agc),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string       test_name   = "";
  string       then_name   = "";
  string       case_dir    = "";
  real         period_ns   = 12.5;
  real         pclk_offset = 1.6;
  int unsigned seed        = 1;
  int unsigned rng_state   = 32'h1234_5678;
  int          failures    = 0;
  string       first_failure = "";
  longint      cycle       = 0;

  function automatic int unsigned random32();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // FAILURE REPORTING
  task automatic check_fail(input string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 40)
      $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic bench_end();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first at %s", failures, first_failure);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic bench_abort(input string message);
    check_fail(message);
    bench_end();
  endtask

  // CLOCKS
  // The pclk phase is kept 0.3 ns or more away from every clk edge and from
  // the points where the bench moves rst_n, so that no two of them coincide.
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0)
      rng_state = 32'h1234_5678;
    repeat (4) void'(random32());
    pclk_offset = 1.55 + 0.001 * random_below(651) + 2.5 * random_below(8);
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // A stretch lengthens one low phase of pclk, which moves its phase to clk.
  real pclk_stretch = 0.0;

  initial begin
    #0.001;
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      pclk_offset = pclk_offset + pclk_stretch;
      #(10.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // a random new phase, with the pclk edges 0.3 ns or more from the clk edges
  task automatic pclk_shift();
    real residue;
    real stretch;
    residue = pclk_offset - 1.25 * $floor(pclk_offset / 1.25);
    stretch = 1.25 * random_below(16) + 0.3 + 0.001 * random_below(651) - residue;
    if (stretch < 0.0)
      stretch = stretch + 1.25;
    @(posedge pclk);
    pclk_stretch = stretch;
    @(posedge pclk);
  endtask

  // CASE FILES
  logic [15:0] adc_mem [0:ADC_DEPTH-1];
  logic [31:0] run_mem [0:7];
  logic [31:0] apb_mem [0:1023];
  logic [31:0] exp_mem [0:EXP_DEPTH-1];
  logic [32:0] raw_mem [0:RAW_DEPTH-1];

  int          adc_lines   = 0;
  int          raw_channel = -1;
  int          packets     = 0;
  logic [31:0] agc_expect  = 32'hffff_ffff;
  int          raw_lines   = 0;
  int          apb_writes  = 0;

  int          pkt_base    [0:PKT_DEPTH-1];
  int          pkt_channel [0:PKT_DEPTH-1];
  int          pkt_kind    [0:PKT_DEPTH-1];
  int          pkt_bits    [0:PKT_DEPTH-1];
  logic [31:0] pkt_sync    [0:PKT_DEPTH-1];

  task automatic load_case(input string name, input bit with_raw);
    int position;
    int words;
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 8; i++)
      run_mem[i] = 32'hffff_ffff;
    for (int i = 0; i < 1024; i++)
      apb_mem[i] = 32'hffff_ffff;
    $readmemh({case_dir, "/run.hex"}, run_mem);
    $readmemh({case_dir, "/adc.hex"}, adc_mem);
    $readmemh({case_dir, "/apb.hex"}, apb_mem);
    $readmemh({case_dir, "/expect.hex"}, exp_mem);

    adc_lines = int'(run_mem[0]);
    raw_channel = (run_mem[1] == 32'hffff_ffff) ? -1 : int'(run_mem[1]);
    packets = int'(run_mem[2]);
    agc_expect = run_mem[3];
    if (run_mem[0] == 32'hffff_ffff || adc_lines < 2 || adc_lines > ADC_DEPTH)
      bench_abort($sformatf("%s/run.hex: bad line count %0d", case_dir, run_mem[0]));
    if (run_mem[2] == 32'hffff_ffff || packets > PKT_DEPTH)
      bench_abort($sformatf("%s/run.hex: bad packet count %0d", case_dir, run_mem[2]));
    if (raw_channel >= CHANNELS)
      bench_abort($sformatf("%s/run.hex: bad raw channel %0d", case_dir, raw_channel));

    // apb.hex pairs
    apb_writes = 0;
    while (apb_writes < 512 && apb_mem[2 * apb_writes] != 32'hffff_ffff)
      apb_writes++;
    if (apb_writes == 512)
      bench_abort($sformatf("%s/apb.hex: no end marker", case_dir));

    // expect.hex blocks
    position = 0;
    for (int p = 0; p < packets; p++) begin
      pkt_base[p] = position;
      pkt_channel[p] = int'(exp_mem[position][31:24]);
      pkt_kind[p] = int'(exp_mem[position][23:20]);
      pkt_bits[p] = int'(exp_mem[position][15:0]);
      pkt_sync[p] = exp_mem[position + 1];
      if (pkt_channel[p] >= CHANNELS || pkt_kind[p] > 2 || exp_mem[position][19:16] != 4'd0)
        bench_abort($sformatf("%s/expect.hex: bad packet word %08h at line %0d", case_dir,
                              exp_mem[position], position));
      words = (pkt_bits[p] + 31) / 32;
      position = position + 4 + words;
      if (position >= EXP_DEPTH)
        bench_abort($sformatf("%s/expect.hex: too long", case_dir));
    end

    if (with_raw) begin
      for (int i = 0; i < RAW_DEPTH; i++)
        raw_mem[i] = {1'b1, 32'd0};
      $readmemh({case_dir, "/raw.hex"}, raw_mem);
      raw_lines = 0;
      while (raw_lines < RAW_DEPTH && !raw_mem[raw_lines][32])
        raw_lines++;
    end
    $display("NOTE case %s: %0d samples, %0d packets, %0d register writes, raw channel %0d",
             name, adc_lines, packets, apb_writes, raw_channel);
  endtask

  function automatic bit expected_bit(input int p, input int index);
    int base;
    int payload;
    base = pkt_base[p];
    if (index < 32)
      return exp_mem[base + 2][index];
    if (index < HEADER_BITS)
      return exp_mem[base + 3][index - 32];
    payload = index - HEADER_BITS;
    return exp_mem[base + 4 + payload / 32][payload % 32];
  endfunction

  // CONVERTER DRIVER
  // A restart puts line 0 on the pins for the next rising edge, which after
  // a release is the first edge that sees rst_n high.
  int  adc_index   = ADC_DEPTH;
  bit  adc_restart = 1'b0;
  int  adc_restart_line = 0;   // line of the next restart, then 0 again
  int  adc_pause_line   = -1;  // line not driven, at which adc_paused rises
  bit  adc_paused  = 1'b0;
  bit  adc_busy    = 1'b0;
  bit  adc_stop    = 1'b0;

  always @(negedge clk) begin
    if (adc_restart) begin
      adc_index = adc_restart_line;
      adc_restart_line = 0;
      adc_restart = 1'b0;
    end
    if (adc_stop) begin
      adc_index = adc_lines;
      adc_stop = 1'b0;
    end
    if (adc_index == adc_pause_line) begin
      adc_index = adc_lines;
      adc_pause_line = -1;
      adc_paused = 1'b1;
    end
    if (adc_index < adc_lines) begin
      adc_i <= adc_mem[adc_index][7:0];
      adc_q <= adc_mem[adc_index][15:8];
      adc_index = adc_index + 1;
      adc_busy = 1'b1;
    end else begin
      adc_i <= 8'd0;
      adc_q <= 8'd0;
      adc_busy = 1'b0;
    end
  end

  // POWER DETECTOR MODEL
  int          agc_window      = 10;
  int          agc_window_next = 10;
  longint      agc_switch_cycle = -1;
  longint      agc_blind_until = 0;
  longint      agc_edge        = 0;
  longint      agc_sample      = 0;
  longint      agc_sum         = 0;
  logic [5:0]  agc_model       = 6'd0;
  logic [5:0]  agc_next        = 6'd0;
  longint      agc_due         = -1;
  int          agc_windows     = 0;
  logic [5:0]  agc_first_code  = 6'd0;
  int          agc_errors      = 0;

  function automatic logic [5:0] agc_code_of(input longint mean);
    int lead;
    int fraction;
    int code;
    lead = 0;
    for (int b = 0; b < 40; b++)
      if (mean[b])
        lead = b;
    if (lead >= 2)
      fraction = int'((mean >> (lead - 2)) & 3);
    else if (lead == 1)
      fraction = int'((mean << 1) & 3);
    else
      fraction = 0;
    code = 4 * lead + fraction;
    return (code > 63) ? 6'd63 : 6'(code);
  endfunction

  always @(posedge clk) begin
    longint sample_i;
    longint sample_q;
    if (!rst_n) begin
      agc_edge = 0;
      agc_sample = 0;
      agc_sum = 0;
      agc_model = 6'd0;
      agc_due = -1;
      agc_windows = 0;
    end else begin
      agc_edge = agc_edge + 1;
      if (agc_due == agc_edge) begin
        agc_model = agc_next;
        agc_due = -1;
        if (agc_windows == 0)
          agc_first_code = agc_next;
        agc_windows++;
      end
      if (agc_switch_cycle >= 0 && cycle >= agc_switch_cycle) begin
        agc_window = agc_window_next;
        agc_switch_cycle = -1;
      end
      if (agc_edge >= 3) begin
        sample_i = longint'($signed(adc_i));
        sample_q = longint'($signed(adc_q));
        agc_sum = agc_sum + sample_i * sample_i + sample_q * sample_q;
        if (((agc_sample + 1) & ((longint'(1) << agc_window) - 1)) == 0) begin
          agc_next = agc_code_of(agc_sum >> agc_window);
          agc_due = agc_edge + 7;
          agc_sum = 0;
        end
        agc_sample = agc_sample + 1;
      end
    end
  end

  always @(negedge clk)
    if (rst_n && cycle >= agc_blind_until && adc_agc != agc_model) begin
      agc_errors++;
      if (agc_errors <= 5)
        check_fail($sformatf("adc_agc %0d, expected %0d (window %0d of 2^%0d samples)", adc_agc, agc_model,
                             agc_windows, agc_window));
    end

  // AGC HISTORY
  // The last changes of adc_agc, each with the cycle from which it shows.
  // adc_agc follows the code that a status sample takes by one clk edge.
  localparam int AGC_HISTORY = 8;

  logic [5:0] agc_history_value [0:AGC_HISTORY-1];
  longint     agc_history_cycle [0:AGC_HISTORY-1];
  int         agc_changes = 0;

  always @(negedge clk)
    if (agc_changes == 0 || adc_agc != agc_history_value[(agc_changes - 1) % AGC_HISTORY]) begin
      agc_history_value[agc_changes % AGC_HISTORY] = adc_agc;
      agc_history_cycle[agc_changes % AGC_HISTORY] = cycle;
      agc_changes++;
    end

  // adc_agc showed the code at some cycle from first to last
  function automatic bit agc_shown(input logic [5:0] code, input longint first, input longint last);
    longint held_to;
    for (int k = agc_changes - 1; k >= 0 && k > agc_changes - AGC_HISTORY; k--) begin
      held_to = (k == agc_changes - 1) ? cycle : agc_history_cycle[(k + 1) % AGC_HISTORY] - 1;
      if (agc_history_value[k % AGC_HISTORY] == code && agc_history_cycle[k % AGC_HISTORY] <= last && held_to >= first)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Moves the model to a new window length once a write of AGC_CFG has
  // surely landed (253 ns and a margin). The first window under the new
  // length is partial in the design and in the model, so the output is left
  // unchecked until the second one has given its code.
  task automatic agc_change(input int window);
    agc_window_next = window;
    agc_switch_cycle = cycle + 24;
    agc_blind_until = cycle + 24 + 2 * (longint'(1) << window) + 10;
  endtask

  task automatic wait_adc_end();
    @(negedge clk);
    while (adc_busy)
      @(negedge clk);
  endtask

  // CAPTURE SINK
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int          ready_mode     = READY_HIGH;
  int          epoch          = 0;
  int          records        = 0;
  logic [63:0] rec_data  [0:REC_DEPTH-1];
  int          rec_epoch [0:REC_DEPTH-1];
  longint      rec_cycle [0:REC_DEPTH-1];
  bit          last_valid     = 1'b0;
  bit          last_taken     = 1'b0;
  logic [63:0] last_data      = 64'd0;
  bit          check_stamps   = 1'b1;
  bit          check_future   = 1'b1;
  logic [47:0] time_origin    = 48'd0;   // us_time counts up from this value
  longint      time_origin_cycle = 0;    // from this cycle, at the latest
  int          records_at_release = 0;
  bit          stamp_seen     = 1'b0;
  logic [15:0] last_stamp     = 16'd0;
  int          record_errors  = 0;

  task automatic record_fail(input string message);
    record_errors++;
    if (record_errors <= 10)
      check_fail(message);
  endtask

  function automatic string record_text(input logic [63:0] r);
    return $sformatf("ch %0d type %0d gap %0d count %0d time %04h data %08h",
                     r[63:57], r[56:54], r[53], r[52:48], r[47:32], r[31:0]);
  endfunction

  // The bench takes a time load to act when its write completes, which is
  // never later than the design, so these bounds only run ahead.
  function automatic logic [47:0] time_now_bound();
    return time_origin + 48'((cycle - time_origin_cycle) / 80);
  endfunction

  function automatic logic [15:0] stamp_now();
    return time_now_bound()[15:0];
  endfunction

  task automatic record_format(input logic [63:0] r);
    logic [6:0]  channel;
    logic [2:0]  kind;
    logic [4:0]  count;
    channel = r[63:57];
    kind = r[56:54];
    count = r[52:48];
    if (kind == REC_TIME || kind == REC_LOSS) begin
      if (channel != 7'd127)
        record_fail($sformatf("record with channel %0d for type %0d: %s", channel, kind, record_text(r)));
    end else if (channel > 7'(CHANNELS) || (channel == 7'(CHANNELS) && kind != REC_RAW)) begin
      record_fail($sformatf("record with channel %0d: %s", channel, record_text(r)));
    end
    if (kind != REC_HEADER && kind != REC_END && count != 5'd0)
      record_fail($sformatf("count field %0d on a full record: %s", count, record_text(r)));
  endtask

  always @(negedge clk) begin
    bit ready;
    logic [15:0] stamp;
    case (ready_mode)
      READY_HIGH:   ready = 1'b1;
      READY_RANDOM: ready = (random_below(8) != 0);
      default:      ready = 1'b0;
    endcase

    // The first edges of the power-up reset are not judged, since a netlist
    // starts from random flop values that only a clock edge clears.
    if (!rst_n) begin
      if (cap_valid && cycle >= 4)
        record_fail("cap_valid high while rst_n is low");
      if (adc_agc != 6'd0 && cycle >= 4)
        record_fail($sformatf("adc_agc %0d while rst_n is low", adc_agc));
      last_valid = 1'b0;
      stamp_seen = 1'b0;
    end else begin
      if (last_valid && !last_taken) begin
        if (!cap_valid)
          record_fail("cap_valid fell before the beat was taken");
        else if (cap_data != last_data)
          record_fail($sformatf("cap_data changed before the beat was taken: %016h to %016h",
                                last_data, cap_data));
      end
      if (cap_valid && ready) begin
        if (records >= REC_DEPTH)
          bench_abort("record store full");
        rec_data[records] = cap_data;
        rec_epoch[records] = epoch;
        rec_cycle[records] = cycle;
        records = records + 1;
        record_format(cap_data);
        stamp = cap_data[47:32];
        if (check_future && $signed(stamp - stamp_now() - 16'd1) > 0)
          record_fail($sformatf("timestamp %04h ahead of the time base (%04h): %s", stamp, stamp_now(),
                                record_text(cap_data)));
        if (check_stamps && cap_data[56:54] != REC_LOSS) begin
          if (stamp_seen && (stamp - last_stamp) >= 16'h8000)
            record_fail($sformatf("timestamp %04h after %04h: %s", stamp, last_stamp, record_text(cap_data)));
          last_stamp = stamp;
          stamp_seen = 1'b1;
        end
      end
      last_valid = cap_valid;
      last_taken = cap_valid && ready;
      last_data = cap_data;
    end
    cap_ready <= ready;
  end

  // APB HOST
  // Inputs change at the falling edge of pclk, or at a reset release with
  // start_now. A burst runs its transfers back to back.
  int          burst_count = 0;
  logic [11:0] burst_addr  [0:255];
  logic [31:0] burst_wdata [0:255];
  bit          burst_write [0:255];
  logic [31:0] burst_rdata [0:255];
  bit          burst_error [0:255];
  realtime     burst_time  [0:255];
  logic [31:0] reg_shadow  [0:CONFIG_REGISTERS-1];

  function automatic int reg_index(input logic [11:0] addr);
    for (int i = 0; i < REGISTERS; i++)
      if (reg_addr(i) == addr)
        return i;
    return -1;
  endfunction

  task automatic shadow_reset();
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      reg_shadow[i] = reg_reset(i);
  endtask
  localparam int APB_TIMEOUT = 64;
  int          first_waits = 0;   // wait states expected on the first transfer of the next burst

  // In Verilator a process at the first rising edge after the clear can
  // still see the old outputs, so they are checked at falling edges from
  // the second one in presetn.
  bit preset_was_low = 1'b0;

  always @(negedge pclk) begin
    if (!presetn && preset_was_low && (apb_pready || apb_prdata != 32'd0 || apb_pslverr))
      check_fail($sformatf("APB outputs pready %0d prdata %08h pslverr %0d while presetn is low", apb_pready,
                           apb_prdata, apb_pslverr));
    preset_was_low = !presetn;
  end

  task automatic burst_clear();
    burst_count = 0;
  endtask

  task automatic burst_add(input bit write, input logic [11:0] addr, input logic [31:0] data);
    burst_write[burst_count] = write;
    burst_addr[burst_count] = addr;
    burst_wdata[burst_count] = data;
    burst_count = burst_count + 1;
  endtask

  task automatic apb_burst(input bit start_now);
    int waits;
    if (!start_now)
      @(negedge pclk);
    for (int i = 0; i < burst_count; i++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = burst_addr[i];
      apb_pwrite = burst_write[i];
      apb_pwdata = burst_wdata[i];
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (!apb_pready) begin
        @(negedge pclk);
        waits++;
        if (waits > APB_TIMEOUT)
          bench_abort($sformatf("APB %s of %03h never completed", burst_write[i] ? "write" : "read",
                                burst_addr[i]));
      end
      burst_rdata[i] = apb_prdata;
      burst_error[i] = apb_pslverr;
      if (waits != ((i == 0) ? first_waits : 0))
        check_fail($sformatf("APB %s of %03h took %0d wait states, expected %0d", burst_write[i] ? "write" : "read",
                             burst_addr[i], waits, (i == 0) ? first_waits : 0));
      if (burst_write[i] && apb_prdata != 32'd0)
        check_fail($sformatf("APB write of %03h returned prdata %08h", burst_addr[i], apb_prdata));
      @(posedge pclk);
      burst_time[i] = $realtime;
      if (burst_write[i] && reg_index(burst_addr[i]) >= 0 && reg_index(burst_addr[i]) < CONFIG_REGISTERS)
        reg_shadow[reg_index(burst_addr[i])] = reg_stored(reg_index(burst_addr[i]), burst_wdata[i]);
      if (burst_write[i] && burst_addr[i] == REG_CTRL && burst_wdata[i][16]) begin
        time_origin = {reg_shadow[9][15:0], reg_shadow[8]};
        time_origin_cycle = cycle;
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    first_waits = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    burst_clear();
    burst_add(1'b1, addr, data);
    apb_burst(1'b0);
    if (burst_error[0])
      check_fail($sformatf("pslverr on write of %08h to %03h", data, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    burst_clear();
    burst_add(1'b0, addr, 32'd0);
    apb_burst(1'b0);
    if (burst_error[0])
      check_fail($sformatf("pslverr on read of %03h", addr));
    data = burst_rdata[0];
  endtask

  task automatic apb_program();
    for (int i = 0; i < apb_writes; i++)
      apb_write(apb_mem[2 * i][11:0], apb_mem[2 * i + 1]);
  endtask

  function automatic logic [78:0] enables_of_case();
    logic [78:0] value;
    value = '1;
    for (int i = 0; i < apb_writes; i++) begin
      case (apb_mem[2 * i][11:0])
        REG_CH_EN0: value[31:0] = apb_mem[2 * i + 1];
        REG_CH_EN1: value[63:32] = apb_mem[2 * i + 1];
        REG_CH_EN2: value[78:64] = apb_mem[2 * i + 1][14:0];
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [31:0] case_register(input logic [11:0] addr, input logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < apb_writes; i++)
      if (apb_mem[2 * i][11:0] == addr)
        value = apb_mem[2 * i + 1];
    return value;
  endfunction

  task automatic write_enables(input logic [78:0] value, input bit start_now);
    burst_clear();
    burst_add(1'b1, REG_CH_EN0, value[31:0]);
    burst_add(1'b1, REG_CH_EN1, value[63:32]);
    burst_add(1'b1, REG_CH_EN2, {17'd0, value[78:64]});
    apb_burst(start_now);
  endtask

  // Waits until STATUS shows neither busy nor pending. Just after a rst_n
  // release STATUS can show both clear before clk has asked for the
  // configuration, so the first poll comes 300 ns after it.
  task automatic wait_config_landed(input string where);
    logic [31:0] status;
    int polls;
    polls = 0;
    while (cycle < rst_release_cycle + 24)
      @(negedge clk);
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (polls > 100)
        bench_abort($sformatf("%s: STATUS %08h, the configuration transfer never finished", where, status));
    end while ((status & (STATUS_BUSY | STATUS_PENDING)) != 32'd0);
  endtask

  // RESETS
  // rst_n moves 2 ns after a rising edge of clk and presetn at a falling
  // edge of pclk. Each pulse has exactly the minimum length, 8 clk cycles
  // for rst_n and 5 pclk cycles for presetn (100 ns, which also holds 8 clk
  // edges).
  longint rst_release_cycle     = 0;

  task automatic rst_assert();
    @(posedge clk);
    #2.0;
    rst_n = 1'b0;
  endtask

  // the status counters and the time base restart from 0
  task automatic note_release();
    rst_release_cycle = cycle;
    records_at_release = records;
    time_origin = 48'd0;
    time_origin_cycle = cycle;
  endtask

  task automatic rst_release_after_minimum();
    repeat (8) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    adc_restart = 1'b1;
    epoch = epoch + 1;
    note_release();
  endtask

  task automatic preset_assert();
    @(negedge pclk);
    presetn = 1'b0;
    shadow_reset();
  endtask

  task automatic preset_release_after_minimum();
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    shadow_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    adc_restart = 1'b1;
    note_release();
    repeat (2) @(negedge pclk);
    apb_program();
  endtask

  // PACKET CHECK
  int          list_first [0:CHANNELS];
  int          list_index [0:REC_DEPTH-1];
  int          check_exact_channels = 0;
  int          check_missing        = 0;
  int          check_broken         = 0;
  int          check_flagged        = 0;
  int          check_reported       = 0;
  bit          check_header_split   = 1'b0;
  bit          check_allow_gaps     = 1'b0;
  logic [78:0] check_skip           = '0;   // channels whose packets are judged elsewhere

  task automatic build_lists(input int which_epoch);
    int fill [0:CHANNELS-1];
    int channel;
    for (int c = 0; c <= CHANNELS; c++)
      list_first[c] = 0;
    for (int r = 0; r < records; r++) begin
      channel = int'(rec_data[r][63:57]);
      if (rec_epoch[r] == which_epoch && channel < CHANNELS && rec_data[r][56:54] != REC_RAW)
        list_first[channel + 1]++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      list_first[c + 1] = list_first[c + 1] + list_first[c];
      fill[c] = list_first[c];
    end
    for (int r = 0; r < records; r++) begin
      channel = int'(rec_data[r][63:57]);
      if (rec_epoch[r] == which_epoch && channel < CHANNELS && rec_data[r][56:54] != REC_RAW) begin
        list_index[fill[channel]] = r;
        fill[channel]++;
      end
    end
  endtask

  function automatic int record_bits(input logic [63:0] r);
    case (r[56:54])
      REC_BR, REC_EDR:     return 32;
      REC_HEADER, REC_END: return int'(r[52:48]);
      default:             return 0;
    endcase
  endfunction

  task automatic packet_report(input int p, input string message);
    check_reported++;
    if (check_reported <= 12)
      $display("NOTE packet %0d (channel %0d kind %0d, %0d payload bits): %s",
               p, pkt_channel[p], pkt_kind[p], pkt_bits[p], message);
  endtask

  // one capture against packet p, from its sync record to its end
  task automatic compare_capture(input int p, inout int position, output bit exact, output bit gap,
                                 output string reason);
    int     channel;
    int     last;
    int     total;
    int     index;
    int     bits;
    int     r;
    int     header_end;
    bit     stop;
    logic [63:0] data;
    channel = pkt_channel[p];
    last = list_first[channel + 1];
    total = HEADER_BITS + pkt_bits[p];
    index = 0;
    exact = 1'b0;
    gap = rec_data[list_index[position]][53];
    reason = "";
    header_end = -1;
    stop = 1'b0;
    position++;
    while (position < last && !stop) begin
      r = list_index[position];
      data = rec_data[r];
      if (data[56:54] == REC_SYNC)
        break;
      gap = gap | data[53];
      bits = record_bits(data);
      for (int b = 0; b < bits && index < total && reason == ""; b++) begin
        if (data[b] != expected_bit(p, index))
          reason = $sformatf("bit %0d of %0d differs, record at cycle %0d: %s", index, total,
                             rec_cycle[r], record_text(data));
        index++;
      end
      if (data[56:54] == REC_HEADER && header_end < 0)
        header_end = index;
      if (data[56:54] == REC_END)
        stop = 1'b1;
      position++;
    end
    if (position < last && !gap)
      gap = rec_data[list_index[position]][53];
    if (reason == "" && index < total)
      reason = $sformatf("capture gave %0d of %0d bits", index, total);
    if (reason == "" && check_header_split && header_end != HEADER_BITS)
      reason = $sformatf("header end record closes bit %0d, not %0d", header_end, HEADER_BITS);
    exact = (reason == "");
  endtask

  // every packet of one epoch, and silence on disabled channels
  task automatic check_epoch(input int which_epoch, input logic [78:0] enabled, input string label);
    bit     channel_ok [0:CHANNELS-1];
    int     cursor     [0:CHANNELS-1];
    int     channel;
    int     last;
    bit     exact;
    bit     gap;
    bit     found;
    bit     orphan_gap;
    int     start;
    int     here;
    string  reason;
    build_lists(which_epoch);
    check_exact_channels = 0;
    check_missing = 0;
    check_broken = 0;
    check_flagged = 0;
    check_reported = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ok[c] = 1'b1;
      cursor[c] = list_first[c];
      if (!enabled[c] && list_first[c + 1] != list_first[c]) begin
        check_fail($sformatf("%s: disabled channel %0d sent %0d records, first at cycle %0d: %s", label, c,
                             list_first[c + 1] - list_first[c], rec_cycle[list_index[list_first[c]]],
                             record_text(rec_data[list_index[list_first[c]]])));
        channel_ok[c] = 1'b0;
      end
    end
    for (int p = 0; p < packets; p++) begin
      channel = pkt_channel[p];
      if (!enabled[channel] || check_skip[channel])
        continue;
      last = list_first[channel + 1];
      found = 1'b0;
      orphan_gap = 1'b0;
      start = cursor[channel];
      while (cursor[channel] < last && !found) begin
        if (rec_data[list_index[cursor[channel]]][56:54] == REC_SYNC
            && rec_data[list_index[cursor[channel]]][31:0] == pkt_sync[p])
          found = 1'b1;
        else begin
          orphan_gap = orphan_gap | rec_data[list_index[cursor[channel]]][53];
          cursor[channel]++;
        end
      end

      // A flagged record ahead of the sync means that this packet's own
      // sync record was dropped, and the sync found belongs to a later one.
      if (check_allow_gaps && orphan_gap) begin
        channel_ok[channel] = 1'b0;
        check_flagged++;
        if (found)
          cursor[channel] = start;
        while (cursor[channel] < last && rec_data[list_index[cursor[channel]]][56:54] != REC_SYNC)
          cursor[channel]++;
        continue;
      end
      // a later packet of the channel may still be there
      if (!found) begin
        cursor[channel] = start;
        check_missing++;
        channel_ok[channel] = 1'b0;
        packet_report(p, $sformatf("no sync record %08h", pkt_sync[p]));
        continue;
      end
      // The entry goes through a plain variable, since cursor[channel] as the
      // inout argument reached the task with a wrong index in Verilator 5.046.
      here = cursor[channel];
      compare_capture(p, here, exact, gap, reason);
      cursor[channel] = here;
      if (!exact) begin
        channel_ok[channel] = 1'b0;
        if (gap && check_allow_gaps)
          check_flagged++;
        else begin
          check_broken++;
          packet_report(p, reason);
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      if (channel_ok[c] && enabled[c] && !check_skip[c])
        check_exact_channels++;
  endtask

  function automatic int count_enabled(input logic [78:0] enabled);
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      if (enabled[c])
        count++;
    return count;
  endfunction

  function automatic int enabled_packets(input logic [78:0] enabled);
    int count;
    count = 0;
    for (int p = 0; p < packets; p++)
      if (enabled[pkt_channel[p]] && !check_skip[pkt_channel[p]])
        count++;
    return count;
  endfunction

  task automatic expect_all_exact(input int which_epoch, input logic [78:0] enabled, input string label);
    check_epoch(which_epoch, enabled, label);
    if (check_missing != 0 || check_broken != 0)
      check_fail($sformatf("%s: %0d of %0d packets missing and %0d not exact, %0d of %0d channels exact",
                           label, check_missing, enabled_packets(enabled), check_broken,
                           check_exact_channels, count_enabled(enabled)));
    else
      $display("NOTE %s: %0d packets exact on %0d channels", label, enabled_packets(enabled),
               check_exact_channels);
  endtask

  function automatic int count_type(input int which_epoch, input logic [2:0] kind);
    int count;
    count = 0;
    for (int r = 0; r < records; r++)
      if (rec_epoch[r] == which_epoch && rec_data[r][56:54] == kind)
        count++;
    return count;
  endfunction

  function automatic int count_gaps(input int which_epoch);
    int count;
    count = 0;
    for (int r = 0; r < records; r++)
      if (rec_epoch[r] == which_epoch && rec_data[r][53])
        count++;
    return count;
  endfunction

  task automatic read_drop_count(output logic [31:0] value);
    apb_read(REG_DROP, value);
  endtask

  // The status counters count from the last rst_n release. Sync words found
  // on a disabled channel may count without a record, so check_syncs is set
  // only when every channel is enabled.
  task automatic check_counters(input logic [31:0] drops, input bit check_syncs, input string label);
    logic [31:0] value;
    int          syncs;
    syncs = 0;
    for (int r = records_at_release; r < records; r++)
      if (rec_data[r][56:54] == REC_SYNC)
        syncs++;
    apb_read(REG_DROP, value);
    if (value != drops)
      check_fail($sformatf("%s: DROP_COUNT %0d, expected %0d", label, value, drops));
    apb_read(REG_RECORDS, value);
    if (value != 32'(records - records_at_release))
      check_fail($sformatf("%s: REC_COUNT %0d, %0d records came out since rst_n", label, value,
                           records - records_at_release));
    if (check_syncs) begin
      apb_read(REG_SYNCS, value);
      if (value != 32'(syncs))
        check_fail($sformatf("%s: SYNC_COUNT %0d, %0d sync records came out since rst_n", label, value, syncs));
    end
  endtask

  // idle after a pass, for the last captures and the buffer
  localparam int DRAIN_CYCLES = 1200;

  task automatic drain();
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // Starts a new pass of the case's samples without a reset, in the same
  // phase to the filter-bank frames as a pass that starts at a release, so
  // that every pass sees the channelizer output of the first.
  task automatic replay();
    @(posedge clk);
    #2.0;
    while ((cycle - rst_release_cycle) % 80 != 0) begin
      @(posedge clk);
      #2.0;
    end
    adc_restart = 1'b1;
    epoch = epoch + 1;
    @(negedge clk);
    @(negedge clk);
  endtask

  // WATCHDOG
  real watchdog_us = 4000.0;

  task automatic set_watchdog(input real budget_us);
    watchdog_us = $realtime / 1000.0 + budget_us;
  endtask

  initial begin
    #1.0;
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    bench_abort($sformatf("watchdog at %0.1f us", watchdog_us));
  end

  // TESTS
  // sync records seen in this epoch, then a random time more
  task automatic wait_mid_traffic(input int syncs, input int extra_us);
    int limit;
    limit = adc_lines / 2;
    while (adc_busy && adc_index < limit && count_syncs(epoch) < syncs)
      repeat (80) @(negedge clk);
    repeat (80 * random_below(extra_us + 1)) @(negedge clk);
  endtask

  function automatic int count_syncs(input int which_epoch);
    return count_type(which_epoch, REC_SYNC);
  endfunction

  task automatic expect_no_losses(input int which_epoch, input string label);
    int losses;
    int gaps;
    losses = count_type(which_epoch, REC_LOSS);
    gaps = count_gaps(which_epoch);
    if (losses != 0 || gaps != 0)
      check_fail($sformatf("%s: %0d loss records and %0d gap flags", label, losses, gaps));
  endtask

  function automatic real run_us(input int passes);
    return (real'(passes) * (real'(adc_lines) + DRAIN_CYCLES) * period_ns) / 1000.0;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] drops;
    int dropped;
    load_case("workload", 1'b0);
    set_watchdog(2.0 * run_us(1) + 200.0);
    ready_mode = READY_RANDOM;
    power_up();
    wait_adc_end();
    drain();
    read_drop_count(drops);
    check_epoch(0, enables_of_case(), "workload");
    dropped = int'(drops) + check_missing;
    $display("FIGURE cycles %0d", adc_lines);
    $display("FIGURE channels %0d", check_exact_channels);
    $display("FIGURE dropped %0d", dropped);
    if (check_exact_channels != CHANNELS)
      check_fail($sformatf("workload: %0d of %0d channels exact, %0d packets missing, %0d not exact",
                           check_exact_channels, CHANNELS, check_missing, check_broken));
    if (dropped != 0)
      check_fail($sformatf("workload: %0d dropped (DROP_COUNT %0d, %0d packets missing)", dropped, drops,
                           check_missing));
    expect_no_losses(0, "workload");
    check_counters(32'd0, 1'b1, "workload");
  endtask

  // PACKETS
  task automatic test_packets();
    int first;
    int last;
    int headers;
    load_case("packets", 1'b0);
    set_watchdog(2.0 * run_us(1) + 200.0);
    ready_mode = READY_RANDOM;
    power_up();
    wait_adc_end();
    drain();
    check_header_split = 1'b1;
    expect_all_exact(0, enables_of_case(), "packets");
    check_header_split = 1'b0;
    expect_no_losses(0, "packets");
    check_counters(32'd0, 1'b1, "packets");

    headers = 0;
    first = -1;
    last = -1;
    for (int r = 0; r < records; r++)
      if (rec_data[r][56:54] == REC_HEADER) begin
        headers++;
        if (first < 0)
          first = r;
        last = r;
      end
    if (headers != packets)
      check_fail($sformatf("packets: %0d header end records for %0d packets", headers, packets));
    else
      $display("NOTE packets: header end records from cycle %0d to %0d", rec_cycle[first], rec_cycle[last]);
  endtask

  // RAW
  // every raw record names the raw channel, and raw.hex is their start
  task automatic check_raw_stream(input int which_epoch, input string label);
    int raw_seen;
    int raw_bad;
    logic [63:0] r;
    raw_seen = 0;
    raw_bad = 0;
    for (int i = 0; i < records; i++) begin
      r = rec_data[i];
      if (rec_epoch[i] != which_epoch || r[56:54] != REC_RAW)
        continue;
      if (int'(r[63:57]) != raw_channel && raw_bad < 4) begin
        check_fail($sformatf("%s: raw record %0d at cycle %0d names channel %0d, not %0d", label, raw_seen,
                             rec_cycle[i], r[63:57], raw_channel));
        raw_bad++;
      end
      if (raw_seen < raw_lines && r[31:0] != raw_mem[raw_seen][31:0]) begin
        raw_bad++;
        if (raw_bad <= 4)
          check_fail($sformatf("%s: sample %0d at cycle %0d is %08h, expected %08h", label, raw_seen, rec_cycle[i],
                               r[31:0], raw_mem[raw_seen][31:0]));
      end
      raw_seen++;
    end
    if (raw_seen < raw_lines)
      check_fail($sformatf("%s: %0d raw records, raw.hex holds %0d", label, raw_seen, raw_lines));
    if (raw_bad == 0 && raw_seen >= raw_lines)
      $display("NOTE %s: %0d raw records, the first %0d equal to raw.hex", label, raw_seen, raw_lines);
  endtask

  task automatic test_raw();
    load_case("raw", 1'b1);
    set_watchdog(2.0 * run_us(1) + 200.0);
    if (raw_channel < 0)
      bench_abort("raw: run.hex names no raw channel");
    if (raw_lines < 200)
      bench_abort($sformatf("raw: raw.hex holds %0d samples, fewer than 200", raw_lines));
    ready_mode = READY_RANDOM;
    power_up();
    wait_adc_end();
    drain();
    expect_all_exact(0, enables_of_case(), "raw");
    expect_no_losses(0, "raw");
    check_counters(32'd0, 1'b1, "raw");
    check_raw_stream(0, "raw");
  endtask

  // TIME WRAP
  // The load lands within 277.5 ns of the write and a read returns a
  // sample at most 255 ns old, which bounds TIME_NOW.
  task automatic check_time_now(input logic [47:0] preset, input realtime loaded, input string label);
    logic [47:0] now;
    realtime     registered;
    longint      low;
    longint      high;
    burst_clear();
    burst_add(1'b0, REG_TIME_NOW0, 32'd0);
    burst_add(1'b0, REG_TIME_NOW1, 32'd0);
    apb_burst(1'b0);
    now = {burst_rdata[1][15:0], burst_rdata[0]};
    registered = burst_time[0] - 20.0;
    low = longint'(preset) + longint'($floor((registered - loaded - 532.5) / 1000.0));
    high = longint'(preset) + longint'($floor((registered - loaded) / 1000.0)) + 1;
    if (burst_rdata[1][31:16] != 16'd0 || longint'(now) < low || longint'(now) > high)
      check_fail($sformatf("%s: TIME_NOW reads %04h_%08h, expected %012h to %012h", label, burst_rdata[1],
                           burst_rdata[0], low, high));
  endtask

  task automatic test_timewrap();
    realtime     loaded;
    bit          early;
    logic [47:0] preset;
    logic [31:0] upper;
    logic [47:0] now;
    logic [47:0] previous;
    logic [63:0] r;
    int          wraps;
    int          expected_wraps;
    real         load_us;
    real         end_us;
    real         wrap_us;
    load_case("timewrap", 1'b0);
    set_watchdog(2.0 * run_us(1) + 200.0);
    preset = {case_register(REG_TIME_HI, 32'd0)[15:0], case_register(REG_TIME_LO, 32'd0)};
    ready_mode = READY_RANDOM;
    check_stamps = 1'b0;
    power_up();
    loaded = burst_time[0];
    load_us = real'(cycle - rst_release_cycle) * period_ns / 1000.0;
    repeat (160) @(negedge clk);
    check_time_now(preset, loaded, "timewrap after the load");
    wait_adc_end();
    drain();
    check_time_now(preset, loaded, "timewrap at the end");
    end_us = real'(cycle - rst_release_cycle) * period_ns / 1000.0;
    expect_all_exact(0, enables_of_case(), "timewrap");
    expect_no_losses(0, "timewrap");
    check_counters(32'd0, 1'b1, "timewrap");

    // one wrap expected per 65536 us after the load
    wrap_us = real'(32'h1_0000 - {16'd0, preset[15:0]});
    expected_wraps = 0;
    if (end_us - load_us > wrap_us + 4.0)
      expected_wraps = 1 + int'((end_us - load_us - wrap_us - 4.0) / 65536.0);
    if (end_us - load_us < wrap_us + 20.0)
      check_fail($sformatf("timewrap: run ends %0.1f us after the load, the wrap is due at %0.1f us",
                           end_us - load_us, wrap_us));

    // A timestamp below the previous one is a wrap whose time record is
    // still to come, behind retried lane requests and raw records.
    upper = preset[47:16];
    previous = '0;
    wraps = 0;
    early = 1'b0;
    for (int i = 0; i < records; i++) begin
      r = rec_data[i];
      if (r[56:54] == REC_LOSS)
        continue;
      if (r[56:54] == REC_TIME) begin
        wraps++;
        if (!early)
          upper = upper + 32'd1;
        early = 1'b0;
        if (r[31:0] != upper)
          check_fail($sformatf("timewrap: time record at cycle %0d carries %08h, expected %08h", rec_cycle[i],
                               r[31:0], upper));
        upper = r[31:0];
      end else if (i > 0 && !early && r[47:32] < previous[15:0]) begin
        upper = upper + 32'd1;
        early = 1'b1;
      end
      now = {upper, r[47:32]};
      if (now < previous)
        check_fail($sformatf("timewrap: time %012h at cycle %0d after %012h: %s", now, rec_cycle[i], previous,
                             record_text(r)));
      previous = now;
    end
    if (early)
      check_fail("timewrap: a wrap with no time record after it");
    if (wraps != expected_wraps)
      check_fail($sformatf("timewrap: %0d time records, expected %0d", wraps, expected_wraps));
    else
      $display("NOTE timewrap: %0d time record, times rise from preset %012h to %012h", wraps, preset, previous);
  endtask

  // STALL
  // The case loads the time base so that bits 15:0 wrap once the stall has
  // filled the buffer. The time record then waits for room, and must come
  // right behind the records stalled before the wrap, with the new upper
  // bits and ahead of the loss record. Only the even channels, all on lane
  // 0, are on air during the stall, so no lane request is refused and no
  // retried request may come first.
  task automatic check_stall_wrap(input logic [15:0] stamp_end);
    logic [47:0] preset;
    int          time_index;
    int          loss_index;
    int          times;
    int          between;
    logic [63:0] r;
    preset = {case_register(REG_TIME_HI, 32'd0)[15:0], case_register(REG_TIME_LO, 32'd0)};
    if (!case_register(REG_CTRL, 32'd0)[16])
      bench_abort("stall: apb.hex loads no time base, so no wrap falls into the stall");
    time_index = -1;
    loss_index = -1;
    times = 0;
    between = 0;
    for (int i = 0; i < records; i++) begin
      r = rec_data[i];
      if (rec_epoch[i] != epoch)
        continue;
      if (r[56:54] == REC_TIME) begin
        times++;
        if (time_index < 0)
          time_index = i;
      end else if (r[56:54] == REC_LOSS) begin
        if (loss_index < 0)
          loss_index = i;
      end else if (time_index < 0 && r[47:32] < preset[15:0]) begin
        between++;
        if (between <= 3)
          check_fail($sformatf("stall: record at cycle %0d with a timestamp after the wrap comes ahead of the time record: %s",
                               rec_cycle[i], record_text(r)));
      end
    end
    if (times != 1) begin
      check_fail($sformatf("stall: %0d time records, expected 1", times));
      return;
    end
    r = rec_data[time_index];
    if (r[31:0] != preset[47:16] + 32'd1)
      check_fail($sformatf("stall: time record carries %08h, expected %08h", r[31:0], preset[47:16] + 32'd1));
    if (loss_index < 0 || loss_index < time_index)
      check_fail($sformatf("stall: the first loss record (index %0d) is not behind the time record (index %0d)",
                           loss_index, time_index));
    else if (rec_data[loss_index][47:32] < preset[15:0])
      check_fail($sformatf("stall: the first drop at %04h comes after the wrap, so the buffer was not full across it",
                           rec_data[loss_index][47:32]));
    if ($signed(r[47:32] - stamp_end) < -16'sd1)
      check_fail($sformatf("stall: time record stamped %04h, inside the stall that ended at %04h", r[47:32], stamp_end));
    if (loss_index >= 0)
      $display("NOTE stall: time record %08h at cycle %0d stamped %04h, first loss record at cycle %0d dates its first drop at %04h",
               r[31:0], rec_cycle[time_index], r[47:32], rec_cycle[loss_index], rec_data[loss_index][47:32]);
  endtask

  task automatic test_stall();
    int          stall_cycles;
    longint      stall_start;
    longint      stall_end;
    logic [31:0] drops;
    longint      loss_sum;
    int          losses;
    int          gaps;
    int          early;
    logic [15:0] stamp_start;
    logic [15:0] stamp_end;
    load_case("stall", 1'b0);
    set_watchdog(2.0 * run_us(1) + 400.0);
    ready_mode = READY_RANDOM;
    power_up();

    // into the EDR payloads of the first group of channels
    wait_mid_traffic(30, 0);
    repeat (80 * 80) @(negedge clk);
    stall_cycles = int'(100000.0 / period_ns);
    stall_start = cycle;
    stamp_start = stamp_now();
    ready_mode = READY_LOW;
    repeat (stall_cycles) @(negedge clk);
    ready_mode = READY_RANDOM;
    stall_end = cycle;
    stamp_end = stamp_now();
    if (!adc_busy)
      check_fail("stall: the case ended before the stall did");
    wait_adc_end();
    drain();
    read_drop_count(drops);

    loss_sum = 0;
    losses = 0;
    early = 0;
    // loss records dated inside the stall
    for (int i = 0; i < records; i++)
      if (rec_data[i][56:54] == REC_LOSS) begin
        losses++;
        loss_sum += longint'(rec_data[i][31:0]);
        if (rec_cycle[i] < stall_start)
          early++;
        if ($signed(rec_data[i][47:32] - stamp_start) < -16'sd1 || $signed(rec_data[i][47:32] - stamp_end) > 16'sd1)
          check_fail($sformatf("stall: loss record at cycle %0d dates its first drop at %04h, the stall ran from %04h to %04h",
                               rec_cycle[i], rec_data[i][47:32], stamp_start, stamp_end));
      end
    gaps = count_gaps(0);
    $display("NOTE stall: cap_ready low from cycle %0d to %0d, %0d loss records, sum %0d, DROP_COUNT %0d, %0d gap flags",
             stall_start, stall_end, losses, loss_sum, drops, gaps);
    if (losses == 0)
      check_fail("stall: no loss record");
    if (early != 0)
      check_fail($sformatf("stall: %0d loss records before the stall", early));
    if (drops == 0)
      check_fail("stall: DROP_COUNT is 0 after a 100 us stall at full load");
    if (loss_sum != longint'(drops))
      check_fail($sformatf("stall: loss records sum to %0d, DROP_COUNT is %0d", loss_sum, drops));
    if (gaps == 0)
      check_fail("stall: no record carries the gap flag");
    check_counters(32'(loss_sum), 1'b0, "stall");
    check_stall_wrap(stamp_end);

    check_allow_gaps = 1'b1;
    check_epoch(0, enables_of_case(), "stall");
    check_allow_gaps = 1'b0;
    if (check_missing != 0 || check_broken != 0)
      check_fail($sformatf("stall: %0d packets missing and %0d broken without a gap flag (%0d flagged)",
                           check_missing, check_broken, check_flagged));
    else
      $display("NOTE stall: %0d packets whole, %0d flagged", packets - check_flagged, check_flagged);
  endtask
  // REGISTER CHECKS
  task automatic check_config_registers(input string label);
    burst_clear();
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      burst_add(1'b0, reg_addr(i), 32'd0);
    apb_burst(1'b0);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      if (burst_rdata[i] != reg_shadow[i] || burst_error[i])
        check_fail($sformatf("%s: register %03h reads %08h (pslverr %0d), expected %08h", label, reg_addr(i),
                             burst_rdata[i], burst_error[i], reg_shadow[i]));
  endtask

  int taps = 0;

  task automatic check_id(input string label);
    logic [31:0] value;
    apb_read(REG_ID, value);
    if (value[31:4] != 28'h4254_521 || value[3:0] < 4'd4 || value[3:0] > 4'd6)
      check_fail($sformatf("%s: ID reads %08h", label, value));
    taps = int'(value[3:0]);
  endtask

  task automatic check_reset_values(input string label);
    shadow_reset();
    check_config_registers(label);
    check_id(label);
  endtask

  // status words with clk held in reset
  task automatic check_status_idle(input logic [31:0] status_expected, input string label);
    burst_clear();
    for (int i = CONFIG_REGISTERS; i < REGISTERS - 1; i++)
      burst_add(1'b0, reg_addr(i), 32'd0);
    apb_burst(1'b0);
    for (int i = CONFIG_REGISTERS; i < REGISTERS - 1; i++) begin
      if (burst_error[i - CONFIG_REGISTERS])
        check_fail($sformatf("%s: pslverr on read of %03h", label, reg_addr(i)));
      if (burst_rdata[i - CONFIG_REGISTERS] != ((i == CONFIG_REGISTERS) ? status_expected : 32'd0))
        check_fail($sformatf("%s: register %03h reads %08h, expected %08h", label, reg_addr(i),
                             burst_rdata[i - CONFIG_REGISTERS], (i == CONFIG_REGISTERS) ? status_expected : 32'd0));
    end
  endtask

  localparam int UNMAPPED = 12;

  function automatic logic [11:0] unmapped_addr(input int index);
    logic [11:0] table_unmapped [0:UNMAPPED-1];
    table_unmapped = '{12'h004, 12'h00c, 12'h01c, 12'h038, 12'h0fc, 12'h11c, 12'h1f8, 12'h200, 12'h800, 12'hffc,
                       12'h011, 12'h102};
    return table_unmapped[index];
  endfunction

  task automatic check_unmapped(input string label);
    burst_clear();
    for (int i = 0; i < UNMAPPED; i++) begin
      burst_add(1'b1, unmapped_addr(i), 32'hffff_ffff);
      burst_add(1'b0, unmapped_addr(i), 32'd0);
    end
    apb_burst(1'b0);
    for (int i = 0; i < 2 * UNMAPPED; i++)
      if (!burst_error[i] || burst_rdata[i] != 32'd0)
        check_fail($sformatf("%s: %s of unmapped %03h gave pslverr %0d prdata %08h", label,
                             burst_write[i] ? "write" : "read", burst_addr[i], burst_error[i], burst_rdata[i]));
  endtask

  // patterns, every AGC_CFG value, writes to read-only registers
  task automatic check_register_access(input string label);
    logic [31:0] patterns [0:3];
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'h5a5a_a5a5, 32'ha5a5_5a5a};
    for (int k = 0; k < 4; k++) begin
      burst_clear();
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        burst_add(1'b1, reg_addr(i), patterns[k] ^ (32'h0101_0101 * i));
      apb_burst(1'b0);
      for (int i = 0; i < CONFIG_REGISTERS; i++)
        if (burst_error[i])
          check_fail($sformatf("%s: pslverr on write of %03h", label, reg_addr(i)));
      check_config_registers($sformatf("%s, pattern %0d", label, k));
    end
    for (int value = 0; value < 16; value++) begin
      burst_clear();
      burst_add(1'b1, REG_AGC_CFG, 32'hffff_fff0 | 32'(value));
      burst_add(1'b0, REG_AGC_CFG, 32'd0);
      apb_burst(1'b0);
      if (burst_rdata[1] != ((value < 4) ? 32'd4 : 32'(value)))
        check_fail($sformatf("%s: AGC_CFG written %0d reads %08h", label, value, burst_rdata[1]));
    end
    burst_clear();
    for (int i = CONFIG_REGISTERS; i < REGISTERS; i++)
      burst_add(1'b1, reg_addr(i), 32'hffff_ffff);
    apb_burst(1'b0);
    for (int i = CONFIG_REGISTERS; i < REGISTERS; i++)
      if (burst_error[i - CONFIG_REGISTERS])
        check_fail($sformatf("%s: pslverr on write of read-only %03h", label, reg_addr(i)));
    check_config_registers({label, ", after read-only writes"});
  endtask

  // Back-to-back CH_EN writes alternate between the final enables and their
  // complement. The STATUS read right after must show busy or pending.
  task automatic enable_bursts(input logic [78:0] final_value, input int bursts, input string label);
    logic [78:0] value;
    int          sets;
    for (int b = 0; b < bursts; b++) begin
      sets = 2 + random_below(5);
      burst_clear();
      for (int k = 0; k < sets; k++) begin
        value = ((sets - 1 - k) % 2 == 0) ? final_value : (~final_value & {CHANNELS{1'b1}});
        burst_add(1'b1, REG_CH_EN0, value[31:0]);
        burst_add(1'b1, REG_CH_EN1, value[63:32]);
        burst_add(1'b1, REG_CH_EN2, {17'd0, value[78:64]});
      end
      burst_add(1'b0, REG_STATUS, 32'd0);
      apb_burst(1'b0);
      if ((burst_rdata[3 * sets] & (STATUS_BUSY | STATUS_PENDING)) == 32'd0)
        check_fail($sformatf("%s: STATUS %08h right after a burst of enable writes", label, burst_rdata[3 * sets]));
      repeat (random_below(40)) @(negedge pclk);
    end
  endtask

  // APB
  task automatic test_apb();
    logic [78:0] all;
    logic [78:0] pattern;
    logic [31:0] value;
    load_case("workload", 1'b0);
    set_watchdog(run_us(4) + 400.0);
    ready_mode = READY_RANDOM;
    all = enables_of_case();
    shadow_reset();

    // presetn released alone: clk stays in reset, so no status sample comes
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    first_status_after_preset("apb");
    check_reset_values("apb reset values");
    check_status_idle(STATUS_BUSY, "apb with clk in reset");
    check_unmapped("apb");
    check_config_registers("apb after unmapped writes");
    check_register_access("apb");
    check_status_idle(STATUS_BUSY | STATUS_PENDING, "apb after writes with clk in reset");

    // the case's configuration, written while clk is still in reset
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      apb_write(reg_addr(i), reg_reset(i));
    apb_program();
    @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    adc_restart = 1'b1;
    note_release();
    burst_clear();
    burst_add(1'b0, REG_CTRL, 32'd0);
    apb_burst(1'b1);
    if (burst_rdata[0] != reg_shadow[0])
      check_fail($sformatf("apb: CTRL reads %08h in the first cycle after rst_n, expected %08h", burst_rdata[0],
                           reg_shadow[0]));
    wait_config_landed("apb");

    // enable bursts in mid-traffic, then two passes with complementary enables
    pattern = '0;
    for (int c = 0; c < CHANNELS; c += 2)
      pattern[c] = 1'b1;
    if (random_below(2) == 1)
      pattern = ~pattern & all;
    wait_mid_traffic(20, 60);
    enable_bursts(pattern, 6, "apb pass 0");
    wait_config_landed("apb pass 0");

    quiet_replay();
    wait_adc_end();
    drain();
    expect_all_exact(epoch, pattern, "apb pass 1");

    pattern = ~pattern & all;
    enable_bursts(pattern, 4, "apb pass 1");
    wait_config_landed("apb pass 1");
    replay();
    wait_adc_end();
    drain();
    expect_all_exact(epoch, pattern, "apb pass 2");
    check_config_registers("apb at the end");
    check_counters(32'd0, 1'b0, "apb");
  endtask

  // AGC
  task automatic test_agc();
    logic [31:0] value;
    int          window;
    load_case("agc", 1'b0);
    set_watchdog(run_us(3) + 200.0);
    if (agc_expect == 32'hffff_ffff)
      bench_abort("agc: run.hex gives no AGC code");
    window = int'(case_register(REG_AGC_CFG, 32'd10));
    if (window != 10)
      bench_abort($sformatf("agc: the case sets window 2^%0d, not the reset value 2^10", window));
    power_up();

    while (agc_windows < 1)
      @(negedge clk);
    @(negedge clk);
    if (agc_first_code != agc_expect[5:0] || agc_expect[31:6] != 26'd0)
      check_fail($sformatf("agc: first window gives code %0d by the interface rule, run.hex has %0d", agc_first_code,
                           agc_expect));
    if (adc_agc != agc_expect[5:0])
      check_fail($sformatf("agc: adc_agc %0d after the first window, run.hex has %0d", adc_agc, agc_expect));
    else
      $display("NOTE agc: adc_agc %0d after the first window at cycle %0d", adc_agc, cycle);

    // AGC_CODE follows, once a sample has crossed
    repeat (60) @(negedge clk);
    apb_read(REG_AGC_CODE, value);
    if (value != {26'd0, agc_model})
      check_fail($sformatf("agc: AGC_CODE reads %08h, adc_agc is %0d", value, agc_model));

    // A shorter window for the rest of the case, then a second pass. The
    // change lands late in a window, so that the first window under a short
    // W sums enough samples to be clamped at code 63.
    while (agc_windows < 3)
      @(negedge clk);
    window = 4 + random_below(6);
    repeat (640 + random_below(320)) @(negedge clk);
    apb_write(REG_AGC_CFG, (window == 4) ? 32'(random_below(5)) : 32'(window));
    agc_change(window);
    $display("NOTE agc: window 2^%0d from cycle %0d", window, cycle);
    wait_adc_end();
    replay();
    wait_adc_end();
    repeat (200) @(negedge clk);
    $display("NOTE agc: %0d windows checked", agc_windows);
  endtask
  // RESET TESTS
  task automatic quiet_replay();
    @(negedge clk);
    adc_stop = 1'b1;
    drain();
    replay();
  endtask

  function automatic logic [78:0] random_enables(input logic [78:0] allowed);
    logic [78:0] value;
    value = '0;
    for (int c = 0; c < CHANNELS; c++)
      value[c] = allowed[c] && (random_below(4) != 0);
    return value;
  endfunction

  // rst_n alone, APB reads while low and in the first cycle after
  task automatic reset_clk_alone(input logic [78:0] enables, input string label);
    logic [31:0] value;
    bit          during;
    fork
      begin
        rst_assert();
        rst_release_after_minimum();
      end
      begin
        wait (!rst_n);
        burst_clear();
        burst_add(1'b0, REG_STATUS, 32'd0);
        burst_add(1'b0, REG_CH_EN0, 32'd0);
        apb_burst(1'b0);
        during = !rst_n;
        if (!during)
          check_fail($sformatf("%s: APB reads started in rst_n finished after its release", label));
        if ((burst_rdata[0] & STATUS_VALID) == 32'd0)
          check_fail($sformatf("%s: STATUS %08h during rst_n, valid must stay 1", label, burst_rdata[0]));
        if (burst_rdata[1] != enables[31:0])
          check_fail($sformatf("%s: CH_EN0 read %08h during rst_n, written %08h", label, burst_rdata[1],
                               enables[31:0]));
        wait (rst_n);
        burst_clear();
        burst_add(1'b0, REG_CH_EN1, 32'd0);
        apb_burst(1'b1);
        if (burst_rdata[0] != enables[63:32] || burst_error[0])
          check_fail($sformatf("%s: CH_EN1 read %08h (pslverr %0d) in the first cycle after rst_n, written %08h",
                               label, burst_rdata[0], burst_error[0], enables[63:32]));
      end
    join
  endtask

  // Setup ends at edge 1, so the read completes at edge 4 after two wait
  // states, before any status sample can arrive.
  task automatic first_status_after_preset(input string label);
    wait (presetn);
    burst_clear();
    burst_add(1'b0, REG_STATUS, 32'd0);
    first_waits = 2;
    apb_burst(1'b1);
    if (burst_error[0] || burst_rdata[0] != STATUS_PENDING)
      check_fail($sformatf("%s: STATUS %08h (pslverr %0d) in the first cycle after presetn, expected %08h", label,
                           burst_rdata[0], burst_error[0], STATUS_PENDING));
  endtask

  task automatic reset_apb_alone(input string label);
    fork
      begin
        preset_assert();
        preset_release_after_minimum();
      end
      begin
        wait (!presetn);
        first_status_after_preset(label);
      end
    join
    check_reset_values(label);
  endtask

  task automatic reset_both(input string label);
    fork
      begin
        preset_assert();
        preset_release_after_minimum();
      end
      begin
        rst_assert();
        rst_release_after_minimum();
      end
      begin
        wait (!presetn);
        first_status_after_preset(label);
      end
    join
    check_reset_values(label);
  endtask

  // new enables, then a random offset into their transfer
  task automatic enables_then_offset(input logic [78:0] enables, input bit in_pclk, input string label);
    int offset;
    write_enables(enables, 1'b0);
    if (in_pclk) begin
      offset = random_below(14);
      repeat (offset) @(negedge pclk);
    end else begin
      offset = random_below(24);
      repeat (offset) @(posedge clk);
    end
    $display("NOTE %s: reset %0d %s cycles after the enable writes, at cycle %0d", label, offset,
             in_pclk ? "pclk" : "clk", cycle);
  endtask

  // with the reset values in clk (CTRL.enable 0) nothing is captured
  task automatic check_reset_configuration(input longint sync_span, input string label);
    int first;
    quiet_replay();
    first = records;
    repeat (int'(sync_span) + 80 * 20) @(negedge clk);
    if (records != first)
      check_fail($sformatf("%s: %0d records with the reset configuration, first at cycle %0d: %s", label,
                           records - first, rec_cycle[first], record_text(rec_data[first])));
  endtask

  // CONFIGURATION CAUGHT BY PRESETN
  // Raw mode shows the clk copy of CTRL: raw records name cfg_raw_ch and
  // stop without cfg_raw_en. The old and the new raw channel each have a
  // bit that the other lacks, so a copy with bits cleared matches neither.
  localparam int PRESET_HOLD = 480;   // clk cycles of presetn low, 6 us of raw records

  function automatic logic [31:0] raw_ctrl(input int channel);
    return (case_register(REG_CTRL, 32'h3) & 32'hfffe_80fb) | 32'h4 | (32'(channel) << 8);
  endfunction

  function automatic realtime clk_edge_after(input realtime t);
    realtime next_edge;
    next_edge = 0.001 + period_ns / 2.0 + period_ns * $floor((t - 0.001 - period_ns / 2.0) / period_ns);
    while (next_edge <= t)
      next_edge = next_edge + period_ns;
    return next_edge;
  endfunction

  // moves a reset edge 0.6 ns earlier when it falls within 0.3 ns of a clock edge
  function automatic realtime clear_of_edges(input realtime t);
    realtime phase;
    phase = t - 0.001 - pclk_offset;
    phase = phase - 10.0 * $floor(phase / 10.0);
    if (phase < 0.3 || phase > 9.7)
      return t - 0.6;
    phase = t - 0.001;
    phase = phase - period_ns / 2.0 * $floor(phase / (period_ns / 2.0));
    if (phase < 0.3 || phase > period_ns / 2.0 - 0.3)
      return t - 0.6;
    return t;
  endfunction

  task automatic preset_during_copy(input real before_ns, input string label, inout int outcome_old,
                                    inout int outcome_new);
    int          old_channel;
    int          new_channel;
    int          first;
    int          held;
    int          channel;
    int          wrong;
    realtime     target;
    longint      fall_cycle;
    longint      release_cycle;
    longint      landed_cycle;
    do begin
      old_channel = random_below(80);
      new_channel = random_below(80);
    end while ((old_channel & new_channel) == old_channel || (old_channel & new_channel) == new_channel);
    apb_write(REG_CTRL, raw_ctrl(old_channel));
    wait_config_landed(label);
    repeat (160) @(negedge clk);
    first = records;

    // The snapshot loads at the pclk edge after the write completes, and
    // clk copies it at its third edge after that: two synchronizer flops,
    // then the copy.
    apb_write(REG_CTRL, raw_ctrl(new_channel));
    target = clear_of_edges(clk_edge_after(burst_time[0] + 20.0) + 2.0 * period_ns - before_ns);
    if (target > $realtime)
      #(target - $realtime);
    presetn = 1'b0;
    shadow_reset();
    fall_cycle = cycle;
    repeat (PRESET_HOLD) @(negedge clk);
    release_cycle = cycle;
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      first_status_after_preset(label);
    join
    check_reset_values(label);
    wait_config_landed(label);
    landed_cycle = cycle;
    repeat (160) @(negedge clk);

    // whole old or whole new while presetn is low, then raw mode off
    held = 0;
    channel = -1;
    wrong = 0;
    for (int r = first; r < records; r++) begin
      if (rec_data[r][56:54] != REC_RAW)
        continue;
      if (rec_cycle[r] > landed_cycle + 80) begin
        wrong++;
        if (wrong <= 2)
          check_fail($sformatf("%s: raw record at cycle %0d after the reset values landed: %s", label, rec_cycle[r],
                               record_text(rec_data[r])));
      end else if (rec_cycle[r] > fall_cycle + 80 && rec_cycle[r] < release_cycle) begin
        if (channel < 0)
          channel = int'(rec_data[r][63:57]);
        if (int'(rec_data[r][63:57]) != channel || (channel != old_channel && channel != new_channel)) begin
          wrong++;
          if (wrong <= 2)
            check_fail($sformatf("%s: raw record at cycle %0d with presetn low, old raw channel %0d, new %0d: %s",
                                 label, rec_cycle[r], old_channel, new_channel, record_text(rec_data[r])));
        end
        held++;
      end
    end
    if (held < 2 * (PRESET_HOLD / 80 - 2))
      check_fail($sformatf("%s: %0d raw records in %0d cycles of presetn low, the clk copy lost raw mode", label, held,
                           PRESET_HOLD));
    if (channel == old_channel)
      outcome_old++;
    else if (channel == new_channel)
      outcome_new++;
    $display("NOTE %s: presetn %0.1f ns before the copy edge, clk kept the %s configuration (raw channel %0d)", label,
             before_ns, (channel == new_channel) ? "new" : "old", channel);
    apb_program();
    wait_config_landed(label);
  endtask

  // STATUS CAUGHT BY RST_N
  // With the converter quiet the counters stand still, so a status word
  // read while rst_n is low must equal the one read just before, and
  // TIME_NOW must lie between that read and the time of the fall. A time
  // base loaded with a random pattern shows any bit that a reset cleared.
  localparam int STATUS_WORDS = 7;

  task automatic read_status_words(output logic [31:0] words [0:STATUS_WORDS-1]);
    burst_clear();
    burst_add(1'b0, REG_STATUS, 32'd0);
    burst_add(1'b0, REG_AGC_CODE, 32'd0);
    burst_add(1'b0, REG_DROP, 32'd0);
    burst_add(1'b0, REG_RECORDS, 32'd0);
    burst_add(1'b0, REG_SYNCS, 32'd0);
    burst_add(1'b0, REG_TIME_NOW0, 32'd0);
    burst_add(1'b0, REG_TIME_NOW1, 32'd0);
    apb_burst(1'b0);
    for (int i = 0; i < STATUS_WORDS; i++)
      words[i] = burst_rdata[i];
  endtask

  task automatic status_during_rst(input real offset_ns, input string label);
    logic [47:0] preset;
    logic [31:0] words_before [0:STATUS_WORDS-1];
    logic [31:0] words_low [0:STATUS_WORDS-1];
    logic [47:0] time_before;
    logic [47:0] time_during;
    logic [47:0] bound;
    realtime     target;
    preset = {16'(random32()) | 16'h8001, random32()};
    burst_clear();
    burst_add(1'b1, REG_TIME_LO, preset[31:0]);
    burst_add(1'b1, REG_TIME_HI, {16'd0, preset[47:32]});
    burst_add(1'b1, REG_CTRL, reg_shadow[0] | 32'h0001_0000);
    apb_burst(1'b0);
    wait_config_landed(label);
    repeat (40) @(negedge clk);
    read_status_words(words_before);

    target = clear_of_edges($realtime + offset_ns);
    #(target - $realtime);
    rst_n = 1'b0;
    bound = time_now_bound() + 48'd1;
    read_status_words(words_low);

    time_before = {words_before[6][15:0], words_before[5]};
    time_during = {words_low[6][15:0], words_low[5]};
    if (!words_low[0][0])
      check_fail($sformatf("%s: STATUS %08h with rst_n low, valid must stay 1", label, words_low[0]));
    for (int i = 1; i < 5; i++)
      if (words_low[i] != words_before[i])
        check_fail($sformatf("%s: register %03h reads %08h with rst_n low, %08h just before", label, reg_addr(i + 10),
                             words_low[i], words_before[i]));
    if (words_low[6][31:16] != 16'd0 || time_during < time_before || time_during > bound)
      check_fail($sformatf("%s: TIME_NOW reads %04h_%08h with rst_n low, expected %012h to %012h", label, words_low[6],
                           words_low[5], time_before, bound));

    @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    epoch = epoch + 1;
    note_release();
  endtask

  // RESET SWEEP
  // Every event starts from its own random configuration with raw mode on,
  // the converter at a random line and a random phase between the clocks.
  // CTRL then alternates between two raw channels, each with a bit that the
  // other lacks, so the raw records show the clk copy of CTRL and a torn
  // copy names neither channel.
  localparam int  RESET_CLK   = 0;
  localparam int  RESET_APB   = 1;
  localparam int  RESET_BOTH  = 2;
  localparam real RESET_NS    = 100.0;   // the minimum of both resets at the func periods
  localparam real STATUS_NS   = 195.0;   // longest status transfer, 6 clk and 6 pclk cycles
  localparam real LANDING_NS  = 118.0;   // reset values reach clk after presetn
  localparam real SAMPLE_AGE_NS = 255.0; // oldest sample that a status read can return

  int          sweep_channel [0:1] = '{0, 0};
  logic [1:0]  sweep_mode;              // CTRL.edr_en and CTRL.enable of the event
  logic [78:0] sweep_enables;
  int          sweep_stream;            // next element of the alternating writes
  int          sweep_first;             // first record of the event
  longint      sweep_anchor_release;    // cycle of the last rst_n release before the event
  int          sweep_events = 0;
  real         sweep_shortest = 1.0e9;   // measured configuration transfers
  real         sweep_longest  = 0.0;

  function automatic logic [31:0] sweep_ctrl(input int which);
    return {17'd0, 7'(sweep_channel[which]), 5'd0, 1'b1, sweep_mode};
  endfunction

  function automatic string clock_name(input bit pclk_step);
    string name;
    name = pclk_step ? "pclk" : "clk";
    return name;
  endfunction

  function automatic string transfer_name(input bit status_anchor);
    string name;
    name = status_anchor ? "status" : "configuration";
    return name;
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CLK: return "rst_n";
      RESET_APB: return "presetn";
      default:   return "both resets";
    endcase
  endfunction

  // set s of the stream is CTRL with raw channel B for even s, A for odd s,
  // then the channel enables, their complement for even s
  task automatic sweep_add_writes(input int count);
    int set;
    logic [78:0] value;
    for (int i = 0; i < count; i++) begin
      set = sweep_stream / 4;
      value = (set % 2 == 0) ? (~sweep_enables & {CHANNELS{1'b1}}) : sweep_enables;
      case (sweep_stream % 4)
        0: burst_add(1'b1, REG_CTRL, sweep_ctrl((set % 2 == 0) ? 1 : 0));
        1: burst_add(1'b1, REG_CH_EN0, value[31:0]);
        2: burst_add(1'b1, REG_CH_EN1, value[63:32]);
        default: burst_add(1'b1, REG_CH_EN2, {17'd0, value[78:64]});
      endcase
      sweep_stream++;
    end
  endtask

  function automatic realtime pclk_edge_after(input realtime t);
    realtime next_edge;
    next_edge = 0.001 + pclk_offset + 20.0 * $floor((t - 0.001 - pclk_offset) / 20.0);
    while (next_edge <= t)
      next_edge = next_edge + 20.0;
    return next_edge;
  endfunction

  function automatic bit near_edge(input realtime t);
    realtime phase;
    phase = t - 0.001 - pclk_offset;
    phase = phase - 10.0 * $floor(phase / 10.0);
    if (phase < 0.3 || phase > 9.7)
      return 1'b1;
    phase = t - 0.001;
    phase = phase - period_ns / 2.0 * $floor(phase / (period_ns / 2.0));
    return phase < 0.3 || phase > period_ns / 2.0 - 0.3;
  endfunction

  // a random point of the cycle [start, start + length), not before earliest
  // and 0.3 ns or more from every clock edge
  function automatic realtime point_in_cycle(input realtime start, input real length, input realtime earliest);
    realtime low;
    realtime t;
    low = (start > earliest) ? start : earliest;
    if (start + length - low < 0.8)
      return low + 0.35;
    for (int tries = 0; tries < 64; tries++) begin
      t = low + 0.35 + 0.001 * random_below(int'((start + length - low - 0.7) * 1000.0));
      if (!near_edge(t))
        return t;
    end
    return low + 0.35;
  endfunction

  // random configuration with raw mode on channel A, traffic, a new clock phase
  task automatic sweep_prepare(input string label);
    int     last_pair [0:1];
    int     first;
    longint limit;
    bit     seen;
    last_pair = sweep_channel;
    do begin
      sweep_channel[0] = random_below(80);
      sweep_channel[1] = random_below(80);
    end while ((sweep_channel[0] & sweep_channel[1]) == sweep_channel[0]
               || (sweep_channel[0] & sweep_channel[1]) == sweep_channel[1]
               || sweep_channel[0] == last_pair[0] || sweep_channel[0] == last_pair[1]
               || sweep_channel[1] == last_pair[0] || sweep_channel[1] == last_pair[1]);
    sweep_mode = 2'(random_below(4));
    sweep_enables = random_enables('1);
    sweep_stream = 0;
    burst_clear();
    burst_add(1'b1, REG_CH_EN0, sweep_enables[31:0]);
    burst_add(1'b1, REG_CH_EN1, sweep_enables[63:32]);
    burst_add(1'b1, REG_CH_EN2, {17'd0, sweep_enables[78:64]});
    burst_add(1'b1, REG_CARRIER, {14'd0, 2'(random_below(4)), 16'(256 + random_below(3840))});
    burst_add(1'b1, REG_MAXLEN, 32'(64 + random_below(4032)));
    burst_add(1'b1, REG_EDR, 32'(random_below(16)));
    burst_add(1'b1, REG_TIME_LO, random32());
    burst_add(1'b1, REG_TIME_HI, {16'd0, 16'(random32())});
    burst_add(1'b1, REG_CTRL, sweep_ctrl(0));
    first = records;
    apb_burst(1'b0);
    wait_config_landed(label);
    if (!adc_busy || adc_index > adc_lines - 8000) begin
      adc_restart_line = 2000 + random_below(adc_lines - 12000);
      adc_restart = 1'b1;
    end

    // Channel A is new, so its first raw record comes after every record of
    // the last event.
    limit = cycle + 80 * taps + 120 + 400;
    seen = 1'b0;
    while (!seen && cycle < limit) begin
      @(negedge clk);
      for (int r = first; r < records && !seen; r++)
        if (rec_data[r][56:54] == REC_RAW && int'(rec_data[r][63:57]) == sweep_channel[0]) begin
          seen = 1'b1;
          sweep_first = r;
        end
      first = records;
    end
    if (!seen)
      bench_abort($sformatf("%s: no raw record of channel %0d within %0d cycles of CTRL", label, sweep_channel[0],
                            80 * taps + 520));
    repeat (random_below(160)) @(negedge clk);
    pclk_shift();
    sweep_anchor_release = rst_release_cycle;
  endtask

  // Writes CTRL again and reads STATUS back to back until the transfer is
  // over. Gives the completing edge of the write and the length of the
  // transfer from it to the first read that finds it over.
  task automatic measure_transfer(input string label, output realtime completed, output real length);
    burst_clear();
    burst_add(1'b1, REG_CTRL, reg_shadow[0]);
    for (int i = 0; i < 12; i++)
      burst_add(1'b0, REG_STATUS, 32'd0);
    apb_burst(1'b0);
    completed = burst_time[0];
    length = -1.0;
    for (int i = 1; i < 13 && length < 0.0; i++)
      if ((burst_rdata[i] & (STATUS_BUSY | STATUS_PENDING)) == 32'd0)
        length = burst_time[i] - 20.0 - completed;
    if (length < 0.0)
      bench_abort($sformatf("%s: the configuration transfer still runs 480 ns after its write", label));
    if (length < sweep_shortest)
      sweep_shortest = length;
    if (length > sweep_longest)
      sweep_longest = length;
    if (length > 20.0 + STATUS_NS + 40.0)
      check_fail($sformatf("%s: the configuration transfer took %0.1f ns after its write, more than one cycle, 6 clk and 6 pclk cycles",
                           label, length));
  endtask

  task automatic sweep_release_clk();
    rst_n = 1'b1;
    adc_restart_line = 2000 + random_below(adc_lines - 12000);
    adc_restart = 1'b1;
    epoch = epoch + 1;
    note_release();
  endtask

  // STATUS and every status word in reads back to back
  task automatic add_status_reads();
    burst_add(1'b0, REG_STATUS, 32'd0);
    burst_add(1'b0, REG_AGC_CODE, 32'd0);
    burst_add(1'b0, REG_DROP, 32'd0);
    burst_add(1'b0, REG_RECORDS, 32'd0);
    burst_add(1'b0, REG_SYNCS, 32'd0);
    burst_add(1'b0, REG_TIME_NOW0, 32'd0);
    burst_add(1'b0, REG_TIME_NOW1, 32'd0);
  endtask

  function automatic int records_out_by(input longint at_cycle);
    int count;
    count = 0;
    for (int r = records_at_release; r < records; r++)
      if (rec_cycle[r] <= at_cycle)
        count++;
    return count;
  endfunction

  // One sample, read from `first` of the last burst on, against the counts
  // since the last rst_n release. A sample is at most 255 ns old when its
  // read data is registered, one pclk cycle before the completing edge.
  longint sample_cycle;
  int     sample_records;

  function automatic longint cycle_at(input realtime t);
    realtime first_edge;
    first_edge = 0.001 + period_ns / 2.0;
    return cycle - (longint'($floor(($realtime - first_edge) / period_ns)) - longint'($floor((t - first_edge) / period_ns)));
  endfunction

  task automatic check_sample(input int first, input string label);
    longint registered;
    longint oldest;
    longint low;
    longint high;
    logic [47:0] now;
    if (!burst_rdata[first][0])
      check_fail($sformatf("%s: STATUS %08h, valid is 0", label, burst_rdata[first]));
    if (burst_rdata[first + 2] != 32'd0)
      check_fail($sformatf("%s: DROP_COUNT %0d without a stall", label, burst_rdata[first + 2]));

    registered = cycle_at(burst_time[first + 3] - 20.0);
    oldest = registered - longint'($ceil(SAMPLE_AGE_NS / period_ns));
    if (burst_rdata[first + 3] < 32'(records_out_by(oldest)))
      check_fail($sformatf("%s: REC_COUNT %0d, but %0d records had come out since rst_n", label,
                           burst_rdata[first + 3], records_out_by(oldest)));
    sample_cycle = registered;
    sample_records = int'(burst_rdata[first + 3]);

    registered = cycle_at(burst_time[first + 5] - 20.0);
    oldest = registered - longint'($ceil(SAMPLE_AGE_NS / period_ns));
    now = {burst_rdata[first + 6][15:0], burst_rdata[first + 5]};
    low = longint'(time_origin) + (oldest - time_origin_cycle) / 80 - 1;
    high = longint'(time_origin) + (registered - time_origin_cycle) / 80;
    if (low < longint'(time_origin))
      low = longint'(time_origin);
    if (burst_rdata[first + 6][31:16] != 16'd0 || longint'(now) < low || longint'(now) > high)
      check_fail($sformatf("%s: TIME_NOW %04h_%08h, expected %012h to %012h", label, burst_rdata[first + 6],
                           burst_rdata[first + 5], low, high));
  endtask

  // every record written by the sample's time has come out by now
  task automatic check_sample_records(input string label);
    if (cycle - sample_cycle > 520 && sample_records > records - records_at_release)
      check_fail($sformatf("%s: REC_COUNT %0d, but only %0d records have come out since rst_n", label,
                           sample_records, records - records_at_release));
  endtask

  // After presetn a status word reads 0 until STATUS.valid is 1, and a
  // sample arrives within the reads.
  task automatic check_invalid_until_sample(input realtime released, input string label);
    int last_invalid;
    burst_clear();
    for (int k = 0; k < 3; k++) begin
      burst_add(1'b0, REG_AGC_CODE, 32'd0);
      burst_add(1'b0, REG_DROP, 32'd0);
      burst_add(1'b0, REG_RECORDS, 32'd0);
      burst_add(1'b0, REG_SYNCS, 32'd0);
      burst_add(1'b0, REG_TIME_NOW0, 32'd0);
      burst_add(1'b0, REG_TIME_NOW1, 32'd0);
      burst_add(1'b0, REG_STATUS, 32'd0);
    end
    apb_burst(1'b0);
    last_invalid = -1;
    for (int i = 0; i < burst_count; i++)
      if (burst_addr[i] == REG_STATUS && !burst_rdata[i][0])
        last_invalid = i;
    for (int i = 0; i < last_invalid; i++)
      if (burst_addr[i] != REG_STATUS && burst_rdata[i] != 32'd0)
        check_fail($sformatf("%s: %03h reads %08h before STATUS.valid", label, burst_addr[i], burst_rdata[i]));
    if (last_invalid == burst_count - 1)
      check_fail($sformatf("%s: STATUS.valid still 0 %0.0f ns after presetn", label,
                           burst_time[last_invalid] - 20.0 - released));
    burst_clear();
    add_status_reads();
    apb_burst(1'b0);
    check_sample(0, label);
  endtask

  // raw records of the event up to `last_cycle` name channel A or B
  task automatic check_raw_whole(input longint last_cycle, input string label);
    int channel;
    for (int r = sweep_first; r < records; r++) begin
      if (rec_data[r][56:54] != REC_RAW || rec_cycle[r] > last_cycle)
        continue;
      channel = int'(rec_data[r][63:57]);
      if (channel != sweep_channel[0] && channel != sweep_channel[1])
        record_fail($sformatf("%s: raw record at cycle %0d names channel %0d, CTRL held %0d or %0d: %s", label,
                              rec_cycle[r], channel, sweep_channel[0], sweep_channel[1], record_text(rec_data[r])));
    end
  endtask

  function automatic int raw_after(input longint from_cycle);
    int count;
    count = 0;
    for (int r = sweep_first; r < records; r++)
      if (rec_data[r][56:54] == REC_RAW && rec_cycle[r] > from_cycle)
        count++;
    return count;
  endfunction

  // One reset of `kind`, exactly RESET_NS long, in cycle `step` of the
  // clock that pclk_step names, counted from the start of a configuration
  // transfer or, with status_anchor, of the first status transfer after a
  // release of rst_n. past_end tells that the cycle lies beyond the transfer.
  task automatic sweep_event(input int kind, input bit status_anchor, input bit pclk_step, input int step,
                             output bit past_end);
    string       label;
    realtime     completed;
    real         length;
    realtime     anchor;
    realtime     start;
    realtime     fall;
    realtime     rise;
    realtime     conditioning;
    realtime     writer_start;
    realtime     first_done;
    int          writes;
    int          choice;
    longint      fall_cycle;
    longint      release_cycle;
    longint      limit;
    int          refill;
    logic [31:0] expected;
    label = $sformatf("%s in %s cycle %0d of a %s transfer", reset_name(kind), clock_name(pclk_step), step,
                      transfer_name(status_anchor));
    past_end = 1'b0;
    refill = 80 * taps + 120;
    sweep_prepare(label);

    // the transfer and the cycle of the fall
    if (status_anchor) begin
      if (step > (pclk_step ? 11 : 16)) begin
        past_end = 1'b1;
        return;
      end
      conditioning = point_in_cycle($realtime + 3.0, 12.5, $realtime);
      #(conditioning - $realtime);
      rst_n = 1'b0;
      #(RESET_NS);
      sweep_release_clk();
      writer_start = $realtime;
      anchor = clk_edge_after(writer_start) + 2.0 * period_ns;
    end else begin
      measure_transfer(label, completed, length);
      anchor = completed + 100.0;
      while (anchor - 35.0 < $realtime + 1.0)
        anchor = anchor + 100.0;
      writer_start = anchor - 35.0;
      if (pclk_step ? (20.0 * step > length) : (12.5 * (step - 1) > length)) begin
        past_end = 1'b1;
        return;
      end
    end
    if (pclk_step) begin
      start = status_anchor ? pclk_edge_after(anchor) - 20.0 : anchor;
      fall = point_in_cycle(start + 20.0 * step, 20.0, anchor);
    end else begin
      start = status_anchor ? anchor : clk_edge_after(anchor) - period_ns;
      fall = point_in_cycle(start + period_ns * step, period_ns, anchor);
    end
    rise = fall + RESET_NS;

    // writes back to back until the reset, or through it up to its release
    first_done = status_anchor ? pclk_edge_after(writer_start) + 20.0 : anchor;
    if (kind == RESET_CLK)
      writes = int'($floor((rise - 10.3 - first_done) / 40.0)) + 1;
    else
      writes = int'($floor((fall - 0.3 - first_done) / 40.0)) + 1;
    fork
      begin
        if (writes > 0) begin
          if (!status_anchor)
            #(writer_start - $realtime);
          burst_clear();
          sweep_add_writes(writes);
          apb_burst(status_anchor);
        end
      end
      begin
        #(fall - $realtime);
        fall_cycle = cycle;
        if (kind != RESET_APB)
          rst_n = 1'b0;
        if (kind != RESET_CLK) begin
          presetn = 1'b0;
          shadow_reset();
        end
        #(RESET_NS);
        release_cycle = cycle;
        if (kind != RESET_APB)
          sweep_release_clk();
        if (kind != RESET_CLK)
          presetn = 1'b1;
      end
    join
    if ($realtime > rise + 0.01)
      check_fail($sformatf("%s: the writes ran past the release", label));
    sweep_events++;
    $display("NOTE %s: low from %0.2f ns after %s, %0d writes before, raw channels %0d and %0d", label,
             fall - anchor, status_anchor ? "clk edge 3" : "the write", writes, sweep_channel[0], sweep_channel[1]);

    // an access in the first pclk cycle after the release
    burst_clear();
    if (kind == RESET_CLK) begin
      choice = random_below(3);
      if (choice == 0)
        burst_add(1'b0, REG_STATUS, 32'd0);
      else if (choice == 1)
        burst_add(1'b0, REG_CTRL, 32'd0);
      else
        sweep_add_writes(1);
      expected = reg_shadow[0];
      apb_burst(1'b1);
      if (burst_error[0] || (choice == 0 && !burst_rdata[0][0]) || (choice == 1 && burst_rdata[0] != expected))
        check_fail($sformatf("%s: access %0d (%03h) in the first cycle after rst_n gave %08h pslverr %0d", label,
                             choice, burst_addr[0], burst_rdata[0], burst_error[0]));
    end else begin
      burst_add(1'b0, REG_STATUS, 32'd0);
      first_waits = 2;
      apb_burst(1'b1);
      if (burst_error[0] || burst_rdata[0] != STATUS_PENDING)
        check_fail($sformatf("%s: STATUS %08h (pslverr %0d) in the first cycle after presetn, expected %08h", label,
                             burst_rdata[0], burst_error[0], STATUS_PENDING));
    end

    // what the reset did
    case (kind)
      RESET_CLK: begin
        burst_clear();
        sweep_add_writes(1 + random_below(12));
        apb_burst(1'b0);
        while (cycle < release_cycle + 16)
          @(negedge clk);
        burst_clear();
        add_status_reads();
        apb_burst(1'b0);
        check_sample(0, label);
        check_raw_whole(release_cycle, label);
        limit = release_cycle + refill + 480;
        while (raw_after(release_cycle) < 3 && cycle < limit)
          @(negedge clk);
        if (raw_after(release_cycle) < 3)
          check_fail($sformatf("%s: %0d raw records in %0d cycles after the release", label,
                               raw_after(release_cycle), refill + 480));
        for (int r = sweep_first; r < records; r++)
          if (rec_data[r][56:54] == REC_RAW && rec_cycle[r] > release_cycle
              && rec_data[r][63:57] != reg_shadow[0][14:8])
            record_fail($sformatf("%s: raw record at cycle %0d after the release names channel %0d, CTRL holds %0d: %s",
                                  label, rec_cycle[r], rec_data[r][63:57], reg_shadow[0][14:8],
                                  record_text(rec_data[r])));
      end
      RESET_APB: begin
        check_invalid_until_sample(rise, label);
        check_config_registers(label);
        wait_config_landed(label);
        ready_mode = READY_HIGH;
        limit = release_cycle + 480;
        if (limit < sweep_anchor_release + refill + 400)
          limit = sweep_anchor_release + refill + 400;
        if (status_anchor && limit < rst_release_cycle + refill + 400)
          limit = rst_release_cycle + refill + 400;
        while (cycle < limit)
          @(negedge clk);
        ready_mode = READY_RANDOM;
        // stamps count from the last rst_n release, and a raw pair waits at most a symbol for its slot
        for (int r = sweep_first; r < records; r++)
          if (rec_data[r][56:54] == REC_RAW && rec_cycle[r] > rst_release_cycle && rec_cycle[r] > fall_cycle
              && $signed(rec_data[r][47:32] - time_origin[15:0]
                         - 16'((release_cycle + longint'($ceil(LANDING_NS / period_ns)) + 80 - time_origin_cycle) / 80)) > 0)
            record_fail($sformatf("%s: raw record at cycle %0d after the reset values reached clk: %s", label,
                                  rec_cycle[r], record_text(rec_data[r])));
        check_raw_whole(cycle, label);
      end
      default: begin
        check_invalid_until_sample(rise, label);
        check_config_registers(label);
        wait_config_landed(label);
        limit = release_cycle + refill + 320;
        while (cycle < limit)
          @(negedge clk);
        check_raw_whole(release_cycle, label);
        if (raw_after(release_cycle) != 0)
          record_fail($sformatf("%s: %0d raw records after the release, with the reset values in clk", label,
                                raw_after(release_cycle)));
      end
    endcase
    check_sample_records(label);
  endtask

  // every cycle of both clocks over one transfer of each kind
  task automatic reset_sweep(input int kind);
    bit past_end;
    int events;
    for (int anchor = 0; anchor < 2; anchor++)
      for (int clock = 0; clock < 2; clock++) begin
        events = 0;
        past_end = 1'b0;
        sweep_shortest = 1.0e9;
        sweep_longest = 0.0;
        for (int step = 0; !past_end; step++) begin
          sweep_event(kind, anchor == 1, clock == 1, step, past_end);
          if (!past_end)
            events++;
        end
        $display("NOTE %s sweep: %0d %s cycles of a %s transfer%s", reset_name(kind), events, clock_name(clock == 1),
                 transfer_name(anchor == 1), (anchor == 1) ? "" : $sformatf(", which lasted %0.1f to %0.1f ns after its write",
                 sweep_shortest, sweep_longest));
      end
  endtask

  // FIRST SAMPLE AFTER A LONG PRESETN
  // presetn alone stays low for microseconds while clk runs on. From edge 3
  // after the release STATUS is read back to back until valid is 1, then
  // every status word, first_word first and TIME_NOW_HI right after
  // TIME_NOW_LO. Each must come from a sample at most 255 ns older than the
  // edge that registers its read data. The read right after the one that
  // finds valid most likely meets the first sample, so a sample kept from
  // before the reset shows in first_word when that word moved while presetn
  // was low. With until_moved, presetn stays low until that word has moved
  // (adc_agc changed, a few records or a sync record out), for at most two
  // AGC windows.
  localparam int FIRST_SAMPLE_RECORDS = 4;
  localparam int FIRST_SAMPLE_POLLS   = 20;
  localparam int FIRST_SAMPLE_WORDS   = 6;

  function automatic int syncs_out_by(input longint at_cycle);
    int count;
    count = 0;
    for (int r = records_at_release; r < records; r++)
      if (rec_cycle[r] <= at_cycle && rec_data[r][56:54] == REC_SYNC)
        count++;
    return count;
  endfunction

  task automatic first_sample_after_preset(input int low_cycles, input bit until_moved, input logic [11:0] first_word,
                                           input string label);
    longint      fall_cycle;
    longint      release_cycle;
    longint      limit;
    longint      registered;
    longint      oldest;
    longint      first_oldest;
    longint      low;
    longint      high;
    int          agc_at_fall;
    int          records_at_fall;
    int          syncs_at_fall;
    int          polls;
    int          count;
    string       agc_moved;
    logic [47:0] fall_time;
    logic [47:0] now;
    logic [11:0] order [0:FIRST_SAMPLE_WORDS-1];
    logic [11:0] word_addr [0:FIRST_SAMPLE_WORDS-1];

    // presetn low for low_cycles of pclk, or longer with until_moved
    @(negedge pclk);
    presetn = 1'b0;
    shadow_reset();
    fall_cycle = cycle;
    fall_time = time_now_bound();
    agc_at_fall = agc_changes;
    records_at_fall = records;
    syncs_at_fall = syncs_out_by(cycle);
    repeat (low_cycles) @(negedge pclk);
    if (until_moved) begin
      limit = cycle + 2 * (longint'(1) << agc_window);
      while (cycle < limit && !((first_word == REG_AGC_CODE && agc_changes != agc_at_fall)
                                || (first_word == REG_RECORDS && records >= records_at_fall + FIRST_SAMPLE_RECORDS)
                                || (first_word == REG_SYNCS && syncs_out_by(cycle) != syncs_at_fall)))
        @(negedge pclk);
      repeat (25) @(negedge pclk);
    end
    presetn = 1'b1;
    release_cycle = cycle;

    // STATUS from the setup cycle that ends at edge 3
    @(posedge pclk);
    @(posedge pclk);
    polls = 0;
    do begin
      burst_clear();
      burst_add(1'b0, REG_STATUS, 32'd0);
      apb_burst(polls > 0);
      if (burst_error[0])
        check_fail($sformatf("%s: pslverr on STATUS read %0d after presetn", label, polls));
      if (burst_rdata[0][0] && polls < 5)
        check_fail($sformatf("%s: STATUS %08h, valid already in read %0d, registered at edge %0d after presetn",
                             label, burst_rdata[0], polls, 3 + 2 * polls));
      polls++;
      if (!burst_rdata[0][0] && polls == FIRST_SAMPLE_POLLS)
        bench_abort($sformatf("%s: STATUS.valid still 0 after %0d reads from edge 3 after presetn", label, polls));
    end while (!burst_rdata[0][0]);

    // the status words right after
    order = '{REG_TIME_NOW0, REG_TIME_NOW1, REG_AGC_CODE, REG_DROP, REG_RECORDS, REG_SYNCS};
    word_addr[0] = first_word;
    count = 1;
    for (int i = 0; i < FIRST_SAMPLE_WORDS; i++)
      if (order[i] != first_word) begin
        word_addr[count] = order[i];
        count++;
      end
    if (first_word == REG_TIME_NOW1 || count != FIRST_SAMPLE_WORDS)
      bench_abort($sformatf("%s: no first status word %03h", label, first_word));
    burst_clear();
    for (int i = 0; i < FIRST_SAMPLE_WORDS; i++)
      burst_add(1'b0, word_addr[i], 32'd0);
    apb_burst(1'b1);

    for (int i = 0; i < FIRST_SAMPLE_WORDS; i++) begin
      registered = cycle_at(burst_time[i] - 20.0);
      oldest = registered - longint'($ceil(SAMPLE_AGE_NS / period_ns));
      if (i == 0)
        first_oldest = oldest;
      if (burst_error[i])
        check_fail($sformatf("%s: pslverr on read of %03h", label, word_addr[i]));
      case (word_addr[i])
        REG_TIME_NOW0: begin
          now = {burst_rdata[i + 1][15:0], burst_rdata[i]};
          low = longint'(time_origin) + (oldest - time_origin_cycle) / 80 - 1;
          high = longint'(time_origin) + (registered - time_origin_cycle) / 80;
          if (burst_rdata[i + 1][31:16] != 16'd0 || longint'(now) < low || longint'(now) > high)
            check_fail($sformatf("%s: TIME_NOW %04h_%08h in read %0d after valid, expected %012h to %012h (presetn fell at %012h)",
                                 label, burst_rdata[i + 1], burst_rdata[i], i, low, high, fall_time));
        end
        REG_AGC_CODE:
          if (burst_rdata[i][31:6] != 26'd0 || !agc_shown(burst_rdata[i][5:0], oldest - 1, registered + 1))
            check_fail($sformatf("%s: AGC_CODE %0d in read %0d after valid, adc_agc %0d", label, burst_rdata[i], i,
                                 agc_history_value[(agc_changes - 1) % AGC_HISTORY]));
        REG_DROP:
          if (burst_rdata[i] != 32'd0)
            check_fail($sformatf("%s: DROP_COUNT %0d without a stall", label, burst_rdata[i]));
        REG_RECORDS:
          if (burst_rdata[i] < 32'(records_out_by(oldest)))
            check_fail($sformatf("%s: REC_COUNT %0d in read %0d after valid, but %0d records had come out since rst_n",
                                 label, burst_rdata[i], i, records_out_by(oldest)));
        REG_SYNCS:
          if (burst_rdata[i] < 32'(syncs_out_by(oldest)))
            check_fail($sformatf("%s: SYNC_COUNT %0d in read %0d after valid, but %0d sync records had come out since rst_n",
                                 label, burst_rdata[i], i, syncs_out_by(oldest)));
        default: ;
      endcase
    end

    agc_moved = "held";
    if (agc_changes - agc_at_fall >= AGC_HISTORY
        || (agc_changes > agc_at_fall && agc_history_cycle[agc_at_fall % AGC_HISTORY] <= first_oldest))
      agc_moved = "changed";
    $display("NOTE %s: presetn low %0.2f us from time %0d us, valid at STATUS read %0d, adc_agc %s, %0d records and %0d sync records out while low",
             label, real'(release_cycle - fall_cycle) * period_ns / 1000.0, fall_time, polls, agc_moved,
             records_out_by(release_cycle) - records_out_by(fall_cycle),
             syncs_out_by(release_cycle) - syncs_out_by(fall_cycle));

    apb_program();
    wait_config_landed(label);
  endtask

  // Each seed takes one reset kind: rst_n alone, presetn alone, both.
  task automatic test_resets();
    logic [78:0] all;
    logic [78:0] enables;
    longint      sync_span;
    int          kind;
    int          syncs;
    int          outcome_old;
    int          outcome_new;
    real         phase;
    real         preset_offsets [0:5];
    preset_offsets = '{0.4, 1.5, 5.0, 12.9, 19.0, 25.4};
    load_case("workload", 1'b0);
    kind = int'((seed + 2) % 3);
    set_watchdog(run_us(2) + 2000.0);
    ready_mode = READY_RANDOM;
    all = enables_of_case();
    power_up();
    check_id("resets");
    if (kind == RESET_APB) begin
      while (cycle < rst_release_cycle + 640)
        @(negedge clk);
      first_sample_after_preset(105, 1'b0, REG_TIME_NOW0, "presetn of 2.1 us at 8 us");
    end
    wait_mid_traffic(20, 60);
    enables = random_enables(all);
    sync_span = 0;
    syncs = 0;
    for (int r = 0; r < records && syncs < 10; r++)
      if (rec_data[r][56:54] == REC_SYNC) begin
        sync_span = rec_cycle[r] - rst_release_cycle;
        syncs++;
      end

    case (kind)
      // the register file keeps the new enables and clk gets them again
      RESET_CLK: begin
        enables_then_offset(enables, 1'b0, "rst_n alone");
        reset_clk_alone(enables, "rst_n alone");
        wait_adc_end();
        drain();
        expect_all_exact(epoch, enables, "after rst_n alone");
        check_counters(32'd0, 1'b0, "after rst_n alone");

        phase = 1.0 + 0.37 * random_below(31);
        for (int k = 0; k < 16; k++)
          status_during_rst(phase + 12.5 * k, "rst_n in a status sample");
        $display("NOTE rst_n in a status sample: 16 falls, %0.2f ns plus steps of 12.5 ns after a pclk edge", phase);
      end

      // reset values reach clk, then the case's configuration again
      RESET_APB: begin
        first_sample_after_preset(105, 1'b1, REG_SYNCS, "presetn in traffic, SYNC_COUNT first");
        first_sample_after_preset(105, 1'b1, REG_AGC_CODE, "presetn in traffic, AGC_CODE first");

        // raw records keep REC_COUNT moving while presetn is low
        apb_write(REG_CTRL, raw_ctrl(40));
        wait_config_landed("presetn in raw mode");
        first_sample_after_preset(105, 1'b1, REG_RECORDS, "presetn in raw mode, REC_COUNT first");

        enables_then_offset(enables, 1'b1, "presetn alone");
        reset_apb_alone("presetn alone");
        wait_config_landed("presetn alone");
        check_reset_configuration(sync_span, "presetn alone");
        apb_program();
        wait_config_landed("presetn alone");
        quiet_replay();
        wait_adc_end();
        drain();
        expect_all_exact(epoch, all, "after presetn alone");
        check_counters(32'd0, 1'b0, "after presetn alone");

        // presetn just before the clk edge that copies a configuration, at
        // offsets from that edge back to before the first synchronizer flop
        outcome_old = 0;
        outcome_new = 0;
        for (int k = 0; k < 6; k++)
          preset_during_copy(preset_offsets[k] + 0.05 * random_below(5), "presetn in a transfer", outcome_old,
                             outcome_new);
        $display("NOTE presetn in a transfer: clk kept the old configuration %0d times, the new one %0d times",
                 outcome_old, outcome_new);
      end

      default: begin
        enables_then_offset(enables, random_below(2) == 1, "both resets");
        reset_both("both resets");
        apb_program();
        wait_adc_end();
        drain();
        expect_all_exact(epoch, all, "after both resets");
        check_counters(32'd0, 1'b1, "after both resets");
      end
    endcase

    reset_sweep(kind);
    $display("NOTE %s sweep: %0d resets of %0.0f ns", reset_name(kind), sweep_events, RESET_NS);
  endtask

  // RAW MODE THROUGH RECORD BURSTS
  // raw.hex of the burst case holds runs: the converter sample at which the
  // bench selects the run's raw channel, {channel, pairs}, then the pairs.
  // Each run's pairs reach from before the switch to after the next one, so
  // the records of the run must equal a stretch of them.
  localparam int RUNS       = 64;
  localparam int BURST_SIZE = 20;     // lane records that show a burst inside a run

  int run_switch  [0:RUNS-1];
  int run_channel [0:RUNS-1];
  int run_pairs   [0:RUNS-1];
  int run_base    [0:RUNS-1];
  int runs        = 0;

  task automatic load_raw_runs();
    int position;
    position = 0;
    runs = 0;
    while (position < raw_lines) begin
      if (runs == RUNS)
        bench_abort("burst: raw.hex holds too many runs");
      run_switch[runs] = int'(raw_mem[position][31:0]);
      run_channel[runs] = int'(raw_mem[position + 1][31:24]);
      run_pairs[runs] = int'(raw_mem[position + 1][23:0]);
      run_base[runs] = position + 2;
      position = position + 2 + 2 * run_pairs[runs];
      runs++;
    end
    if (position != raw_lines || runs < 2 || run_channel[0] != raw_channel)
      bench_abort($sformatf("burst: raw.hex does not divide into runs (%0d lines, %0d runs)", raw_lines, runs));
  endtask

  // adc_index passes sample X + 3 once line X + 2 is on the pins
  task automatic raw_switcher();
    for (int k = 1; k < runs; k++) begin
      while (adc_index < run_switch[k] + 3)
        @(negedge clk);
      apb_write(REG_CTRL, raw_ctrl(run_channel[k]));
    end
  endtask

  task automatic check_raw_run(input int k, input int first, input int last, input int count, output int burst);
    int found;
    int index;
    bit match;
    burst = 0;
    for (int r = first; r <= last; r++)
      if (rec_epoch[r] == epoch && rec_data[r][63:57] < 7'(CHANNELS) && rec_data[r][56:54] != REC_RAW)
        burst++;
    if (int'(rec_data[first][63:57]) != run_channel[k]) begin
      check_fail($sformatf("burst: run %0d names raw channel %0d, expected %0d", k, rec_data[first][63:57],
                           run_channel[k]));
      return;
    end
    found = -1;
    for (int offset = 0; offset + count <= 2 * run_pairs[k] && found < 0; offset += 2) begin
      match = 1'b1;
      index = 0;
      for (int r = first; r <= last && match; r++)
        if (rec_epoch[r] == epoch && rec_data[r][56:54] == REC_RAW) begin
          if (rec_data[r][31:0] != raw_mem[run_base[k] + offset + index][31:0])
            match = 1'b0;
          index++;
        end
      if (match)
        found = offset;
    end
    if (found < 0)
      check_fail($sformatf("burst: the %0d raw records of run %0d (channel %0d, cycles %0d to %0d) match no stretch of raw.hex",
                           count, k, run_channel[k], rec_cycle[first], rec_cycle[last]));
    else if (count % 2 != 0 || count < 2 * run_pairs[k] - 6)
      check_fail($sformatf("burst: run %0d (channel %0d) gave %0d raw records of %0d around its switches", k,
                           run_channel[k], count, 2 * run_pairs[k]));
    if (burst < BURST_SIZE)
      check_fail($sformatf("burst: only %0d lane records inside run %0d (channel %0d, cycles %0d to %0d)", burst, k,
                           run_channel[k], rec_cycle[first], rec_cycle[last]));
  endtask

  task automatic test_burst();
    int seen;
    int first;
    int last;
    int count;
    int burst;
    int smallest;
    int errors;
    load_case("burst", 1'b1);
    set_watchdog(2.0 * run_us(1) + 200.0);
    if (raw_channel < 0)
      bench_abort("burst: run.hex names no raw channel");
    load_raw_runs();
    ready_mode = READY_RANDOM;
    power_up();
    fork
      raw_switcher();
      wait_adc_end();
    join
    apb_write(REG_CTRL, raw_ctrl(0) & ~32'h4);
    drain();
    expect_no_losses(epoch, "burst");
    check_counters(32'd0, 1'b1, "burst");

    // split the raw records at each change of channel
    errors = failures;
    seen = 0;
    first = -1;
    last = -1;
    count = 0;
    smallest = records;
    for (int r = 0; r <= records; r++) begin
      if (r < records && (rec_epoch[r] != epoch || rec_data[r][56:54] != REC_RAW))
        continue;
      if (first >= 0 && (r == records || rec_data[r][63:57] != rec_data[first][63:57])) begin
        if (seen < runs) begin
          check_raw_run(seen, first, last, count, burst);
          if (burst < smallest)
            smallest = burst;
        end
        seen++;
        first = -1;
      end
      if (r < records) begin
        if (first < 0) begin
          first = r;
          count = 0;
        end
        last = r;
        count++;
      end
    end
    if (seen != runs)
      check_fail($sformatf("burst: raw records in %0d runs of one channel, raw.hex has %0d", seen, runs));
    else if (failures == errors)
      $display("NOTE burst: %0d raw channels in turn, every raw record equal to raw.hex, at least %0d lane records in each run",
               runs, smallest);

    // The captures are not judged here: with every neighbour on air at
    // equal power some sync words are missed (design review W2).
    check_epoch(epoch, enables_of_case(), "burst");
    $display("NOTE burst: %0d of %0d packets without a sync record, %0d not exact", check_missing, packets,
             check_broken);
  endtask

  // LONG PACKETS WITH CLOCK ERROR
  task automatic test_drift();
    load_case("drift", 1'b0);
    set_watchdog(2.0 * run_us(1) + 200.0);
    ready_mode = READY_RANDOM;
    power_up();
    wait_adc_end();
    drain();
    expect_all_exact(epoch, enables_of_case(), "drift");
    expect_no_losses(epoch, "drift");
    check_counters(32'd0, 1'b1, "drift");
  endtask

  // CASE TABLE
  // A case without a test of its own runs once through test_case with the
  // checks of its entry. Every packet of expect.hex must come out exact, with
  // no loss record, no gap flag and the counters matching the stream. A case
  // whose run.hex has a line 4 gets a rst_n pulse of minimum length at the
  // edge that would take that adc.hex line, and the lines from there on are
  // driven as a fresh start.
  localparam int SLIPS = 4;

  typedef struct {
    bit header_split;   // the header end record closes bit 58
    bit fresh_start;    // after the pulse each channel starts with a sync record
    bit raw_stream;     // raw records on the raw channel, raw.hex from the first
    int slips;          // channels that lose one symbol, each with one flagged record
    int slip_channel [0:SLIPS-1];
    int slip_record  [0:SLIPS-1];   // the flagged record, the sync record being 0
  } case_checks;

  function automatic bit case_listed(input string name, output case_checks checks);
    checks.header_split = 1'b0;
    checks.fresh_start = 1'b0;
    checks.raw_stream = 1'b0;
    checks.slips = 0;
    for (int s = 0; s < SLIPS; s++) begin
      checks.slip_channel[s] = -1;
      checks.slip_record[s] = -1;
    end
    case (name)
      "align":    ;
      "strong":   ;
      "realign":  checks.fresh_start = 1'b1;
      "slip": begin
        checks.slips = 3;
        checks.slip_channel = '{10, 14, 18, -1};
        checks.slip_record = '{11, 36, 42, -1};
      end
      "rawdrift": checks.raw_stream = 1'b1;
      "clean":    ;
      "offset":   ;
      "onset":    ;
      "edrcode":  ;
      "acquire":  ;
      "transient": ;
      "edroffset": ;
      "weak":     ;
      default:    return 1'b0;
    endcase
    return 1'b1;
  endfunction

  function automatic logic [78:0] slip_mask(input case_checks checks);
    logic [78:0] mask;
    mask = '0;
    for (int s = 0; s < checks.slips; s++)
      mask[checks.slip_channel[s]] = 1'b1;
    return mask;
  endfunction

  // LOST SYMBOLS
  // A capture that loses a symbol goes on, with its bits shifted from the
  // flagged record on. Only its sync record and the records ahead of the
  // flagged one are held to expect.hex.
  task automatic check_slips(input int which_epoch, input case_checks checks, input string label);
    logic [78:0] mask;
    int          channel;
    int          packet;
    int          first;
    int          last;
    int          sync;
    int          flags;
    int          flagged;
    int          expected;
    int          index;
    int          bits;
    int          others;
    int          losses;
    logic [2:0]  data_type;
    logic [63:0] data;
    string       reason;
    mask = slip_mask(checks);
    build_lists(which_epoch);
    for (int s = 0; s < checks.slips; s++) begin
      channel = checks.slip_channel[s];
      expected = checks.slip_record[s];
      packet = -1;
      for (int p = packets - 1; p >= 0; p--)
        if (pkt_channel[p] == channel)
          packet = p;
      if (packet < 0)
        bench_abort($sformatf("%s: expect.hex has no packet on channel %0d", label, channel));

      // the sync record, then every flag of the channel
      first = list_first[channel];
      last = list_first[channel + 1];
      sync = -1;
      for (int i = first; i < last && sync < 0; i++)
        if (rec_data[list_index[i]][56:54] == REC_SYNC && rec_data[list_index[i]][31:0] == pkt_sync[packet])
          sync = i;
      if (sync < 0) begin
        check_fail($sformatf("%s: no sync record %08h on channel %0d", label, pkt_sync[packet], channel));
        continue;
      end
      flags = 0;
      flagged = -1;
      for (int i = first; i < last; i++)
        if (rec_data[list_index[i]][53]) begin
          flags++;
          if (flagged < 0)
            flagged = i - sync;
        end
      if (flags != 1 || flagged != expected)
        check_fail($sformatf("%s: channel %0d has %0d records with the gap flag, the first at record %0d, expected one at record %0d",
                             label, channel, flags, flagged, expected));
      data_type = (pkt_kind[packet] == 0) ? REC_BR : REC_EDR;
      if (sync + expected < last && rec_data[list_index[sync + expected]][56:54] != data_type)
        check_fail($sformatf("%s: record %0d of channel %0d is of type %0d, expected %0d: %s", label, expected, channel,
                             rec_data[list_index[sync + expected]][56:54], data_type,
                             record_text(rec_data[list_index[sync + expected]])));

      // bits ahead of the flagged record
      index = 0;
      reason = "";
      for (int i = sync + 1; i < sync + expected && reason == ""; i++) begin
        if (i >= last) begin
          reason = $sformatf("the channel has %0d records", last - sync);
          break;
        end
        data = rec_data[list_index[i]];
        if (data[56:54] != REC_BR && data[56:54] != REC_EDR && data[56:54] != REC_HEADER)
          reason = $sformatf("record %0d is of type %0d: %s", i - sync, data[56:54], record_text(data));
        bits = record_bits(data);
        for (int b = 0; b < bits && reason == ""; b++) begin
          if (index >= HEADER_BITS + pkt_bits[packet])
            reason = $sformatf("record %0d runs past the packet's %0d bits", i - sync, index);
          else if (data[b] != expected_bit(packet, index))
            reason = $sformatf("bit %0d differs in record %0d at cycle %0d: %s", index, i - sync,
                               rec_cycle[list_index[i]], record_text(data));
          index++;
        end
      end
      if (reason != "")
        check_fail($sformatf("%s: channel %0d ahead of the flagged record, %s", label, channel, reason));
      else
        $display("NOTE %s: channel %0d flags record %0d of %0d, the %0d bits ahead of it exact", label, channel,
                 flagged, last - sync, index);
    end

    // no flag elsewhere, no loss
    others = 0;
    for (int r = 0; r < records; r++) begin
      if (rec_epoch[r] != which_epoch || !rec_data[r][53])
        continue;
      if (rec_data[r][63:57] < 7'(CHANNELS) && mask[rec_data[r][63:57]])
        continue;
      others++;
      if (others <= 3)
        check_fail($sformatf("%s: gap flag at cycle %0d on a channel that loses no symbol: %s", label, rec_cycle[r],
                             record_text(rec_data[r])));
    end
    losses = count_type(which_epoch, REC_LOSS);
    if (losses != 0)
      check_fail($sformatf("%s: %0d loss records", label, losses));
  endtask

  // no record carries on a capture from before the pulse
  task automatic check_fresh_start(input int which_epoch, input string label);
    int channel;
    bit started [0:CHANNELS-1];
    for (int c = 0; c < CHANNELS; c++)
      started[c] = 1'b0;
    for (int r = 0; r < records; r++) begin
      channel = int'(rec_data[r][63:57]);
      if (rec_epoch[r] != which_epoch || channel >= CHANNELS || rec_data[r][56:54] == REC_RAW || started[channel])
        continue;
      if (rec_data[r][56:54] != REC_SYNC)
        check_fail($sformatf("%s: channel %0d starts after rst_n with a record of type %0d at cycle %0d: %s", label,
                             channel, rec_data[r][56:54], rec_cycle[r], record_text(rec_data[r])));
      started[channel] = 1'b1;
    end
  endtask

  task automatic test_case(input string name, input case_checks checks);
    int          reset_line;
    realtime     fall;
    logic [31:0] control;
    load_case(name, checks.raw_stream);
    reset_line = (run_mem[4] == 32'hffff_ffff) ? -1 : int'(run_mem[4]);
    if (reset_line >= adc_lines || (reset_line >= 0 && reset_line < 2))
      bench_abort($sformatf("%s: run.hex line 4 names adc.hex line %0d of %0d", name, reset_line, adc_lines));
    control = case_register(REG_CTRL, 32'd0);
    if (checks.raw_stream && (raw_channel < 0 || !control[2] || int'(control[14:8]) != raw_channel || raw_lines < 200))
      bench_abort($sformatf("%s: raw channel %0d in run.hex, CTRL %08h in apb.hex, %0d lines of raw.hex", name,
                            raw_channel, control, raw_lines));
    set_watchdog(2.0 * run_us(1) + 200.0);
    ready_mode = READY_RANDOM;
    power_up();
    // rst_n falls 2 ns before the edge that would take the line, so that
    // edge takes no sample, and rises 2 ns before edge 1, which takes it
    if (reset_line >= 0) begin
      adc_pause_line = reset_line;
      wait (adc_paused);
      adc_paused = 1'b0;
      fall = clear_of_edges($realtime + period_ns / 2.0 - 2.0);
      #(fall - $realtime);
      rst_n = 1'b0;
      #(RESET_NS - 5.0);
      adc_restart_line = reset_line;
      adc_restart = 1'b1;
      #5.0;
      rst_n = 1'b1;
      epoch = epoch + 1;
      note_release();
      $display("NOTE %s: rst_n low for %0.0f ns from the edge that would take adc.hex line %0d, released at cycle %0d",
               name, RESET_NS, reset_line, cycle);
      @(negedge clk);
      @(negedge clk);
    end
    wait_adc_end();
    drain();
    check_header_split = checks.header_split;
    check_skip = slip_mask(checks);
    expect_all_exact(epoch, enables_of_case(), name);
    check_header_split = 1'b0;
    check_skip = '0;
    if (checks.fresh_start)
      check_fresh_start(epoch, name);
    if (reset_line >= 0)
      expect_no_losses(epoch - 1, {name, " before rst_n"});
    if (checks.slips > 0)
      check_slips(epoch, checks, name);
    else
      expect_no_losses(epoch, name);
    if (checks.raw_stream)
      check_raw_stream(epoch, name);
    check_counters(32'd0, 1'b1, name);
  endtask

  task automatic run_test(input string name);
    case_checks checks;
    case (name)
      "workload": test_workload();
      "packets":  test_packets();
      "raw":      test_raw();
      "timewrap": test_timewrap();
      "stall":    test_stall();
      "apb":      test_apb();
      "resets":   test_resets();
      "agc":      test_agc();
      "burst":    test_burst();
      "drift":    test_drift();
      default:
        if (case_listed(name, checks))
          test_case(name, checks);
        else
          bench_abort($sformatf("unknown test %s", name));
    endcase
  endtask

  // A second test in the same run starts both domains again with its own case.
  task automatic next_test();
    adc_stop = 1'b1;
    fork
      rst_assert();
      begin
        @(negedge pclk);
        presetn = 1'b0;
      end
    join
    epoch = epoch + 1;
    check_stamps = 1'b1;
    check_future = 1'b1;
    check_header_split = 1'b0;
    check_allow_gaps = 1'b0;
    check_skip = '0;
    agc_window = 10;
    agc_window_next = 10;
    agc_switch_cycle = -1;
    agc_blind_until = 0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    @(posedge clk);
    $display("NOTE test %s seed %0d clk %0.3f ns pclk phase %0.3f ns", test_name, seed, period_ns, pclk_offset);
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      next_test();
      $display("NOTE then %s", then_name);
      run_test(then_name);
    end
    if ($value$plusargs("also=%s", then_name)) begin
      next_test();
      $display("NOTE also %s", then_name);
      run_test(then_name);
    end
    bench_end();
  end

endmodule
