// APB register file with the pclk half of the configuration and status crossings.
module apb_regs #(
  parameter int TAPS = 5
) (
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [176:0] cfg_snap,
  output logic         cfg_req,
  input  logic         cfg_ack,

  input  logic [150:0] st_snap,
  input  logic         st_req,
  output logic         st_ack
);

  localparam logic [31:0] ID_WORD = {24'h425452, 4'h1, 4'(TAPS)};

  // ADDRESS DECODE
  logic        sel_ctrl;
  logic        sel_ch_en0;
  logic        sel_ch_en1;
  logic        sel_ch_en2;
  logic        sel_agc;
  logic        sel_carrier;
  logic        sel_maxlen;
  logic        sel_edr;
  logic        sel_time_lo;
  logic        sel_time_hi;
  logic        sel_time_now_lo;
  logic        access;
  logic        read_load;
  logic        write;

  assign sel_ctrl        = apb_paddr == 12'h000;
  assign sel_ch_en0      = apb_paddr == 12'h010;
  assign sel_ch_en1      = apb_paddr == 12'h014;
  assign sel_ch_en2      = apb_paddr == 12'h018;
  assign sel_agc         = apb_paddr == 12'h020;
  assign sel_carrier     = apb_paddr == 12'h024;
  assign sel_maxlen      = apb_paddr == 12'h028;
  assign sel_edr         = apb_paddr == 12'h02C;
  assign sel_time_lo     = apb_paddr == 12'h030;
  assign sel_time_hi     = apb_paddr == 12'h034;
  assign sel_time_now_lo = apb_paddr == 12'h114;

  // Read data and the error flag are registered on every cycle of a transfer
  // that cannot complete yet, so a transfer stalled by reset still returns
  // the data of its own address.
  assign access    = apb_psel & apb_penable & apb_pready;
  assign read_load = apb_psel & ~access;
  assign write     = access & apb_pwrite;

  // CONFIGURATION REGISTERS
  logic        enable;
  logic        edr_en;
  logic        raw_en;
  logic [6:0]  raw_ch;
  logic [31:0] ch_en0;
  logic [31:0] ch_en1;
  logic [14:0] ch_en2;
  logic [3:0]  agc_window;
  logic [15:0] carrier_thr;
  logic [1:0]  loss_len;
  logic [11:0] max_sym;
  logic [3:0]  edr_thr;
  logic [31:0] time_lo;
  logic [15:0] time_hi;

  logic in_reset;
  logic clk_ctrl;
  logic clk_ch_en0;
  logic clk_ch_en1;
  logic clk_ch_en2;
  logic clk_agc;
  logic clk_carrier;
  logic clk_maxlen;
  logic clk_edr;
  logic clk_time_lo;
  logic clk_time_hi;

  // Every gate with reset flops behind it opens during reset. A reset that is
  // already low at time zero gives no edge in simulation, and the flops would
  // otherwise keep their start values.
  assign in_reset = ~rst_n;

  clock_gate u_gate_ctrl    (.clk(pclk), .enable(write & sel_ctrl | in_reset),    .test_enable(scan_en), .gated_clk(clk_ctrl));
  clock_gate u_gate_ch_en0  (.clk(pclk), .enable(write & sel_ch_en0 | in_reset),  .test_enable(scan_en), .gated_clk(clk_ch_en0));
  clock_gate u_gate_ch_en1  (.clk(pclk), .enable(write & sel_ch_en1 | in_reset),  .test_enable(scan_en), .gated_clk(clk_ch_en1));
  clock_gate u_gate_ch_en2  (.clk(pclk), .enable(write & sel_ch_en2 | in_reset),  .test_enable(scan_en), .gated_clk(clk_ch_en2));
  clock_gate u_gate_agc     (.clk(pclk), .enable(write & sel_agc | in_reset),     .test_enable(scan_en), .gated_clk(clk_agc));
  clock_gate u_gate_carrier (.clk(pclk), .enable(write & sel_carrier | in_reset), .test_enable(scan_en), .gated_clk(clk_carrier));
  clock_gate u_gate_maxlen  (.clk(pclk), .enable(write & sel_maxlen | in_reset),  .test_enable(scan_en), .gated_clk(clk_maxlen));
  clock_gate u_gate_edr     (.clk(pclk), .enable(write & sel_edr | in_reset),     .test_enable(scan_en), .gated_clk(clk_edr));
  clock_gate u_gate_time_lo (.clk(pclk), .enable(write & sel_time_lo | in_reset), .test_enable(scan_en), .gated_clk(clk_time_lo));
  clock_gate u_gate_time_hi (.clk(pclk), .enable(write & sel_time_hi | in_reset), .test_enable(scan_en), .gated_clk(clk_time_hi));

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      edr_en <= 1'b0;
      raw_en <= 1'b0;
      raw_ch <= 7'd0;
    end else begin
      enable <= apb_pwdata[0];
      edr_en <= apb_pwdata[1];
      raw_en <= apb_pwdata[2];
      raw_ch <= apb_pwdata[14:8];
    end
  end

  always_ff @(posedge clk_ch_en0 or negedge rst_n) begin
    if (!rst_n) ch_en0 <= '1;
    else        ch_en0 <= apb_pwdata;
  end

  always_ff @(posedge clk_ch_en1 or negedge rst_n) begin
    if (!rst_n) ch_en1 <= '1;
    else        ch_en1 <= apb_pwdata;
  end

  always_ff @(posedge clk_ch_en2 or negedge rst_n) begin
    if (!rst_n) ch_en2 <= '1;
    else        ch_en2 <= apb_pwdata[14:0];
  end

  // Windows below 16 samples are not supported, so smaller values store 4.
  always_ff @(posedge clk_agc or negedge rst_n) begin
    if (!rst_n)                   agc_window <= 4'd10;
    else if (apb_pwdata[3:2] == 0) agc_window <= 4'd4;
    else                          agc_window <= apb_pwdata[3:0];
  end

  always_ff @(posedge clk_carrier or negedge rst_n) begin
    if (!rst_n) begin
      carrier_thr <= 16'h0100;
      loss_len    <= 2'd2;
    end else begin
      carrier_thr <= apb_pwdata[15:0];
      loss_len    <= apb_pwdata[17:16];
    end
  end

  always_ff @(posedge clk_maxlen or negedge rst_n) begin
    if (!rst_n) max_sym <= 12'd4095;
    else        max_sym <= apb_pwdata[11:0];
  end

  always_ff @(posedge clk_edr or negedge rst_n) begin
    if (!rst_n) edr_thr <= 4'd9;
    else        edr_thr <= apb_pwdata[3:0];
  end

  always_ff @(posedge clk_time_lo or negedge rst_n) begin
    if (!rst_n) time_lo <= 32'd0;
    else        time_lo <= apb_pwdata;
  end

  always_ff @(posedge clk_time_hi or negedge rst_n) begin
    if (!rst_n) time_hi <= 16'd0;
    else        time_hi <= apb_pwdata[15:0];
  end

  // CONFIGURATION TRANSFER
  logic config_write;
  logic cfg_ack_sync;
  logic pending;
  logic snap_first;
  logic snap_load;
  logic clk_snap;
  logic status_first;
  logic status_arrived;
  logic load_request;
  logic time_toggle;

  assign config_write = write & (sel_ctrl | sel_ch_en0 | sel_ch_en1 | sel_ch_en2 | sel_agc
                                 | sel_carrier | sel_maxlen | sel_edr | sel_time_lo | sel_time_hi);

  sync2 u_sync_cfg_ack (.clk(pclk), .rst_n(rst_n), .d(cfg_ack), .q(cfg_ack_sync));

  // apb_pready doubles as the run flag, so the snapshot holds through reset.
  assign snap_load = apb_pready & pending & ~cfg_req & ~cfg_ack_sync;

  clock_gate u_gate_snap (.clk(pclk), .enable(snap_load), .test_enable(scan_en), .gated_clk(clk_snap));

  always_ff @(posedge clk_snap) begin
    cfg_snap <= {snap_first, time_toggle ^ load_request, time_hi, time_lo, edr_thr, max_sym, loss_len, carrier_thr,
                 agc_window, ch_en2, ch_en1, ch_en0, raw_ch, raw_en, edr_en, enable};
  end

  // A status sample marked first means that the clk domain has left reset
  // and needs the whole configuration again, also when its data is dropped.
  // Time loads requested between two snapshots merge into one, carried as a
  // change of the toggle.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b1;
      snap_first   <= 1'b1;
      load_request <= 1'b0;
      time_toggle  <= 1'b0;
      cfg_req      <= 1'b0;
    end else begin
      pending      <= (pending & ~snap_load) | config_write | (status_arrived & status_first);
      load_request <= (load_request & ~snap_load) | (write & sel_ctrl & apb_pwdata[16]);
      if (snap_load)
        snap_first <= 1'b0;
      if (snap_load)
        time_toggle <= time_toggle ^ load_request;
      if (snap_load)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
    end
  end

  // STATUS TRANSFER
  logic        st_req_sync;
  logic        status_arrive;
  logic        status_copy;
  logic        status_skip;
  logic        clk_first;
  logic        clk_status;
  logic        status_valid;
  logic [5:0]  agc_code;
  logic [31:0] drop_count;
  logic [31:0] rec_count;
  logic [31:0] sync_count;
  logic [47:0] time_now;
  logic [15:0] time_now_hi;

  sync2 u_sync_st_req (.clk(pclk), .rst_n(rst_n), .d(st_req), .q(st_req_sync));

  // The first request after presetn is acknowledged without a copy, because
  // clk can have taken its sample before or during the reset. Its first
  // bit is still taken, for pending.
  assign status_arrive = st_req_sync & ~st_ack;
  assign status_copy   = status_arrive & ~status_skip;

  clock_gate u_gate_first  (.clk(pclk), .enable(status_arrive | in_reset), .test_enable(scan_en), .gated_clk(clk_first));
  clock_gate u_gate_status (.clk(pclk), .enable(status_copy | in_reset),   .test_enable(scan_en), .gated_clk(clk_status));

  always_ff @(posedge clk_first or negedge rst_n) begin
    if (!rst_n) status_first <= 1'b0;
    else        status_first <= st_snap[150];
  end

  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      agc_code   <= 6'd0;
      drop_count <= 32'd0;
      rec_count  <= 32'd0;
      sync_count <= 32'd0;
      time_now   <= 48'd0;
    end else begin
      {time_now, sync_count, rec_count, drop_count, agc_code} <= st_snap[149:0];
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      st_ack         <= 1'b0;
      status_skip    <= 1'b1;
      status_arrived <= 1'b0;
      status_valid   <= 1'b0;
    end else begin
      st_ack         <= st_req_sync;
      status_skip    <= status_skip & ~st_ack;
      status_arrived <= status_arrive;
      status_valid   <= status_valid | status_copy;
    end
  end

  // READ DATA
  logic        busy;
  logic        mapped;
  logic [31:0] read_data;

  assign busy = cfg_req | cfg_ack_sync;

  always_comb begin
    mapped    = 1'b1;
    read_data = 32'd0;
    case (apb_paddr)
      12'h000: read_data = {17'd0, raw_ch, 5'd0, raw_en, edr_en, enable};
      12'h010: read_data = ch_en0;
      12'h014: read_data = ch_en1;
      12'h018: read_data = {17'd0, ch_en2};
      12'h020: read_data = {28'd0, agc_window};
      12'h024: read_data = {14'd0, loss_len, carrier_thr};
      12'h028: read_data = {20'd0, max_sym};
      12'h02C: read_data = {28'd0, edr_thr};
      12'h030: read_data = time_lo;
      12'h034: read_data = {16'd0, time_hi};
      12'h100: read_data = {29'd0, pending, busy, status_valid};
      12'h104: read_data = {26'd0, agc_code};
      12'h108: read_data = drop_count;
      12'h10C: read_data = rec_count;
      12'h110: read_data = sync_count;
      12'h114: read_data = time_now[31:0];
      12'h118: read_data = {16'd0, time_now_hi};
      12'h1FC: read_data = ID_WORD;
      default: mapped = 1'b0;
    endcase
  end

  // APB OUTPUTS
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
      time_now_hi <= 16'd0;
    end else begin
      apb_pready <= 1'b1;
      if (read_load) begin
        apb_prdata  <= apb_pwrite ? 32'd0 : read_data;
        apb_pslverr <= ~mapped;
      end
      if (read_load & ~apb_pwrite & sel_time_now_lo)
        time_now_hi <= time_now[47:32];
    end
  end

endmodule
