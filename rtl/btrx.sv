// Maceio-BTRX all-channel Bluetooth BR/EDR capture receiver.
module btrx #(
  parameter int TAPS = 5
) (
  // CONVERTER
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,
  output logic [5:0]  adc_agc,

  // CAPTURE STREAM
  output logic [63:0] cap_data,
  output logic        cap_valid,
  input  logic        cap_ready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,      // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  assign scan_out = 9'd0;

  // RESETS
  logic rst_sync_n;
  logic prst_sync_n;

  reset_sync u_reset_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_reset_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (prst_sync_n)
  );

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_edr_en;
  logic        cfg_raw_en;
  logic [6:0]  cfg_raw_ch;
  logic [78:0] cfg_ch_en;
  logic [3:0]  cfg_agc_window;
  logic [15:0] cfg_carrier_thr;
  logic [1:0]  cfg_loss_len;
  logic [11:0] cfg_max_sym;
  logic [3:0]  cfg_edr_thr;
  logic [47:0] cfg_time_preset;
  logic        cfg_time_load;

  // CONVERTER INTERFACE AND POWER DETECTOR
  logic        smp_valid;
  logic [15:0] smp_data;
  logic [5:0]  agc_code;

  adc_if u_adc_if (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .adc_i     (adc_i),
    .adc_q     (adc_q),
    .adc_agc   (adc_agc),
    .agc_code  (agc_code),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  agc u_agc (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .cfg_agc_window (cfg_agc_window),
    .agc_code       (agc_code)
  );

  // CHANNELIZER
  logic        br_valid;
  logic        br_ok;
  logic [3:0]  br_frame;
  logic [5:0]  br_cycle;
  logic [31:0] br_a;
  logic [31:0] br_b;

  pfb #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .br_valid  (br_valid),
    .br_ok     (br_ok),
    .br_frame  (br_frame),
    .br_cycle  (br_cycle),
    .br_a      (br_a),
    .br_b      (br_b)
  );

  logic        fft_valid;
  logic        fft_ok;
  logic [3:0]  fft_frame;
  logic        fft_last;
  logic [6:0]  fft_bin0;
  logic [31:0] fft_x0;
  logic [6:0]  fft_bin1;
  logic [31:0] fft_x1;

  fft80 u_fft (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .br_valid  (br_valid),
    .br_ok     (br_ok),
    .br_frame  (br_frame),
    .br_cycle  (br_cycle),
    .br_a      (br_a),
    .br_b      (br_b),
    .fft_valid (fft_valid),
    .fft_ok    (fft_ok),
    .fft_frame (fft_frame),
    .fft_last  (fft_last),
    .fft_bin0  (fft_bin0),
    .fft_x0    (fft_x0),
    .fft_bin1  (fft_bin1),
    .fft_x1    (fft_x1)
  );

  // CORNER TURN AND CHANNEL STATE
  logic        st_rd_en;
  logic [6:0]  st_rd_addr;
  logic [95:0] st_rdata;
  logic        sym_valid;
  logic        sym_ok;
  logic        sym_fresh;
  logic [6:0]  sym_slot;
  logic [1:0]  sym_align;
  logic [31:0] sym_s0;
  logic [31:0] sym_s1;
  logic        raw_valid;
  logic [6:0]  raw_channel;
  logic        wb0_valid;
  logic [6:0]  wb0_addr;
  logic [1:0]  wb0_align;
  logic        wb1_valid;
  logic [6:0]  wb1_addr;
  logic [1:0]  wb1_align;

  cturn u_cturn (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .fft_valid   (fft_valid),
    .fft_ok      (fft_ok),
    .fft_frame   (fft_frame),
    .fft_last    (fft_last),
    .fft_bin0    (fft_bin0),
    .fft_x0      (fft_x0),
    .fft_bin1    (fft_bin1),
    .fft_x1      (fft_x1),
    .wb0_valid   (wb0_valid),
    .wb0_addr    (wb0_addr),
    .wb0_align   (wb0_align),
    .wb1_valid   (wb1_valid),
    .wb1_addr    (wb1_addr),
    .wb1_align   (wb1_align),
    .cfg_raw_en  (cfg_raw_en),
    .cfg_raw_ch  (cfg_raw_ch),
    .st_rd_en    (st_rd_en),
    .st_rd_addr  (st_rd_addr),
    .sym_valid   (sym_valid),
    .sym_ok      (sym_ok),
    .sym_fresh   (sym_fresh),
    .sym_slot    (sym_slot),
    .sym_align   (sym_align),
    .sym_s0      (sym_s0),
    .sym_s1      (sym_s1),
    .raw_valid   (raw_valid),
    .raw_channel (raw_channel)
  );

  logic [95:0] wb0_data;
  logic [95:0] wb1_data;
  logic        mid0_en;
  logic [6:0]  mid0_addr;
  logic        high0_en;
  logic [6:0]  high0_addr;
  logic        mid1_en;
  logic [6:0]  mid1_addr;
  logic        high1_en;
  logic [6:0]  high1_addr;

  chstate u_chstate (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .st_rd_en   (st_rd_en),
    .st_rd_addr (st_rd_addr),
    .mid0_en    (mid0_en),
    .mid0_addr  (mid0_addr),
    .mid1_en    (mid1_en),
    .mid1_addr  (mid1_addr),
    .high0_en   (high0_en),
    .high0_addr (high0_addr),
    .high1_en   (high1_en),
    .high1_addr (high1_addr),
    .st_rdata   (st_rdata),
    .wb0_valid  (wb0_valid),
    .wb0_addr   (wb0_addr),
    .wb0_data   (wb0_data),
    .wb1_valid  (wb1_valid),
    .wb1_addr   (wb1_addr),
    .wb1_data   (wb1_data)
  );

  // DEMODULATOR LANES
  logic        rq0_phase;
  logic        rq0_valid;
  logic        rq0_retry;
  logic [6:0]  rq0_channel;
  logic [2:0]  rq0_type;
  logic [4:0]  rq0_count;
  logic [31:0] rq0_data;
  logic        rq0_lost;
  logic        grant0;
  logic        sync0_found;

  logic        rq1_phase;
  logic        rq1_valid;
  logic        rq1_retry;
  logic [6:0]  rq1_channel;
  logic [2:0]  rq1_type;
  logic [4:0]  rq1_count;
  logic [31:0] rq1_data;
  logic        rq1_lost;
  logic        grant1;
  logic        sync1_found;

  lane #(
    .LANE_ID (0),
    .TAPS    (TAPS)
  ) u_lane_0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .sym_valid       (sym_valid),
    .sym_ok          (sym_ok),
    .sym_fresh       (sym_fresh),
    .sym_slot        (sym_slot),
    .sym_align       (sym_align),
    .sym_s0          (sym_s0),
    .sym_s1          (sym_s1),
    .st_rdata        (st_rdata),
    .st_mid_en       (mid0_en),
    .st_mid_addr     (mid0_addr),
    .st_high_en      (high0_en),
    .st_high_addr    (high0_addr),
    .wb_valid        (wb0_valid),
    .wb_addr         (wb0_addr),
    .wb_data         (wb0_data),
    .wb_align        (wb0_align),
    .rq_phase        (rq0_phase),
    .rq_valid        (rq0_valid),
    .rq_retry        (rq0_retry),
    .rq_channel      (rq0_channel),
    .rq_type         (rq0_type),
    .rq_count        (rq0_count),
    .rq_data         (rq0_data),
    .rq_lost         (rq0_lost),
    .grant           (grant0),
    .sync_found      (sync0_found),
    .cfg_enable      (cfg_enable),
    .cfg_edr_en      (cfg_edr_en),
    .cfg_ch_en       (cfg_ch_en),
    .cfg_carrier_thr (cfg_carrier_thr),
    .cfg_loss_len    (cfg_loss_len),
    .cfg_max_sym     (cfg_max_sym),
    .cfg_edr_thr     (cfg_edr_thr)
  );

  lane #(
    .LANE_ID (1),
    .TAPS    (TAPS)
  ) u_lane_1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .sym_valid       (sym_valid),
    .sym_ok          (sym_ok),
    .sym_fresh       (sym_fresh),
    .sym_slot        (sym_slot),
    .sym_align       (sym_align),
    .sym_s0          (sym_s0),
    .sym_s1          (sym_s1),
    .st_rdata        (st_rdata),
    .st_mid_en       (mid1_en),
    .st_mid_addr     (mid1_addr),
    .st_high_en      (high1_en),
    .st_high_addr    (high1_addr),
    .wb_valid        (wb1_valid),
    .wb_addr         (wb1_addr),
    .wb_data         (wb1_data),
    .wb_align        (wb1_align),
    .rq_phase        (rq1_phase),
    .rq_valid        (rq1_valid),
    .rq_retry        (rq1_retry),
    .rq_channel      (rq1_channel),
    .rq_type         (rq1_type),
    .rq_count        (rq1_count),
    .rq_data         (rq1_data),
    .rq_lost         (rq1_lost),
    .grant           (grant1),
    .sync_found      (sync1_found),
    .cfg_enable      (cfg_enable),
    .cfg_edr_en      (cfg_edr_en),
    .cfg_ch_en       (cfg_ch_en),
    .cfg_carrier_thr (cfg_carrier_thr),
    .cfg_loss_len    (cfg_loss_len),
    .cfg_max_sym     (cfg_max_sym),
    .cfg_edr_thr     (cfg_edr_thr)
  );

  // TIME BASE AND CAPTURE
  logic [47:0] us_time;
  logic        us_wrap;
  logic [31:0] drop_count;
  logic [31:0] rec_count;

  timebase u_timebase (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .cfg_time_preset (cfg_time_preset),
    .cfg_time_load   (cfg_time_load),
    .us_time         (us_time),
    .us_wrap         (us_wrap)
  );

  capture u_capture (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .raw_valid   (raw_valid),
    .raw_channel (raw_channel),
    .sym_s0      (sym_s0),
    .sym_s1      (sym_s1),
    .rq0_phase   (rq0_phase),
    .rq0_valid   (rq0_valid),
    .rq0_retry   (rq0_retry),
    .rq0_channel (rq0_channel),
    .rq0_type    (rq0_type),
    .rq0_count   (rq0_count),
    .rq0_data    (rq0_data),
    .rq0_lost    (rq0_lost),
    .grant0      (grant0),
    .rq1_phase   (rq1_phase),
    .rq1_valid   (rq1_valid),
    .rq1_retry   (rq1_retry),
    .rq1_channel (rq1_channel),
    .rq1_type    (rq1_type),
    .rq1_count   (rq1_count),
    .rq1_data    (rq1_data),
    .rq1_lost    (rq1_lost),
    .grant1      (grant1),
    .us_time     (us_time),
    .us_wrap     (us_wrap),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .drop_count  (drop_count),
    .rec_count   (rec_count)
  );

  // REGISTER FILE AND CROSSINGS
  logic [176:0] cfg_snap;
  logic         cfg_req;
  logic         cfg_ack;
  logic [150:0] st_snap;
  logic         st_req;
  logic         st_ack;

  apb_regs #(
    .TAPS (TAPS)
  ) u_apb_regs (
    .pclk        (pclk),
    .rst_n       (prst_sync_n),
    .scan_en     (scan_en),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_snap    (cfg_snap),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .st_snap     (st_snap),
    .st_req      (st_req),
    .st_ack      (st_ack)
  );

  cfg_cross u_cfg_cross (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .cfg_snap        (cfg_snap),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .st_snap         (st_snap),
    .st_req          (st_req),
    .st_ack          (st_ack),
    .agc_code        (agc_code),
    .sync0_found     (sync0_found),
    .sync1_found     (sync1_found),
    .us_time         (us_time),
    .drop_count      (drop_count),
    .rec_count       (rec_count),
    .cfg_enable      (cfg_enable),
    .cfg_edr_en      (cfg_edr_en),
    .cfg_raw_en      (cfg_raw_en),
    .cfg_raw_ch      (cfg_raw_ch),
    .cfg_ch_en       (cfg_ch_en),
    .cfg_agc_window  (cfg_agc_window),
    .cfg_carrier_thr (cfg_carrier_thr),
    .cfg_loss_len    (cfg_loss_len),
    .cfg_max_sym     (cfg_max_sym),
    .cfg_edr_thr     (cfg_edr_thr),
    .cfg_time_preset (cfg_time_preset),
    .cfg_time_load   (cfg_time_load)
  );

endmodule
