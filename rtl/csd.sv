// Olivine-CSD blind code-set detector.
module csd #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic [63:0] mf_data,
  input  logic        mf_last,
  input  logic        cm_valid,
  output logic        cm_ready,
  input  logic [63:0] cm_data,
  input  logic        cm_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int FIELDS = 3 - LANES;

  assign scan_out = 8'd0;

  // RESET
  logic rst_clk_n;

  csd_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  // LOADER
  logic        sh_res0_en;
  logic [8:0]  sh_res0_addr;
  logic [31:0] sh_res0_wdata;
  logic        sh_res1_en;
  logic [8:0]  sh_res1_addr;
  logic [31:0] sh_res1_wdata;
  logic        sh_cm_en;
  logic [7:0]  sh_cm_addr_a;
  logic [31:0] sh_cm_wdata_a;
  logic [7:0]  sh_cm_addr_b;
  logic [31:0] sh_cm_wdata_b;
  logic        shadow_full;
  logic [7:0]  shadow_burst;
  logic [4:0]  shadow_sector;
  logic        swap;
  logic        active_bank;
  logic        ev_mf_error;
  logic        ev_cm_error;
  logic        ev_pair_error;

  csd_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .mf_valid      (mf_valid),
    .mf_ready      (mf_ready),
    .mf_data       (mf_data),
    .mf_last       (mf_last),
    .cm_valid      (cm_valid),
    .cm_ready      (cm_ready),
    .cm_data       (cm_data),
    .cm_last       (cm_last),
    .sh_res0_en    (sh_res0_en),
    .sh_res0_addr  (sh_res0_addr),
    .sh_res0_wdata (sh_res0_wdata),
    .sh_res1_en    (sh_res1_en),
    .sh_res1_addr  (sh_res1_addr),
    .sh_res1_wdata (sh_res1_wdata),
    .sh_cm_en      (sh_cm_en),
    .sh_cm_addr_a  (sh_cm_addr_a),
    .sh_cm_wdata_a (sh_cm_wdata_a),
    .sh_cm_addr_b  (sh_cm_addr_b),
    .sh_cm_wdata_b (sh_cm_wdata_b),
    .shadow_full   (shadow_full),
    .shadow_burst  (shadow_burst),
    .shadow_sector (shadow_sector),
    .swap          (swap),
    .active_bank   (active_bank),
    .ev_mf_error   (ev_mf_error),
    .ev_cm_error   (ev_cm_error),
    .ev_pair_error (ev_pair_error)
  );

  // REGISTERS
  logic        thr_en;
  logic        thr_write;
  logic [8:0]  thr_addr;
  logic [15:0] thr_wdata;
  logic [15:0] thr_rdata;
  logic        thr_read;
  logic [8:0]  thr_read_addr;
  logic [15:0] thr_read_data;
  logic [4:0]  cfg_max_codes;
  logic        result_done;

  csd_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_clk_n     (rst_clk_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .thr_en        (thr_en),
    .thr_write     (thr_write),
    .thr_addr      (thr_addr),
    .thr_wdata     (thr_wdata),
    .thr_rdata     (thr_rdata),
    .thr_read      (thr_read),
    .thr_read_addr (thr_read_addr),
    .thr_read_data (thr_read_data),
    .cfg_max_codes (cfg_max_codes),
    .ev_done       (result_done),
    .ev_mf_error   (ev_mf_error),
    .ev_cm_error   (ev_cm_error),
    .ev_pair_error (ev_pair_error)
  );

  csd_sram_1p512 u_thr (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (thr_en),
    .write   (thr_write),
    .addr    (thr_addr),
    .wdata   (thr_wdata),
    .rdata   (thr_rdata)
  );

  // RESIDUAL MEMORIES
  // Bank 0 gives the _a macros to the engine and the _b macros to the loader, and bank 1 the reverse.
  logic [1:0]        lane_a_en;
  logic [1:0][8:0]   lane_a_addr;
  logic [1:0][31:0]  lane_a_rdata;
  logic [1:0]        lane_b_en;
  logic [1:0]        lane_b_write;
  logic [1:0][8:0]   lane_b_addr;
  logic [1:0][31:0]  lane_b_wdata;
  logic [1:0][31:0]  lane_b_rdata;
  logic [1:0]        load_en;
  logic [1:0][8:0]   load_addr;
  logic [1:0][31:0]  load_wdata;
  logic [1:0][31:0]  res_a_a_rdata;
  logic [1:0][31:0]  res_a_b_rdata;
  logic [1:0][31:0]  res_b_a_rdata;
  logic [1:0][31:0]  res_b_b_rdata;

  assign load_en    = {sh_res1_en, sh_res0_en};
  assign load_addr  = {sh_res1_addr, sh_res0_addr};
  assign load_wdata = {sh_res1_wdata, sh_res0_wdata};

  for (genvar f = 0; f < 2; f++) begin : g_pair
    assign lane_a_rdata[f] = active_bank ? res_b_a_rdata[f] : res_a_a_rdata[f];
    assign lane_b_rdata[f] = active_bank ? res_b_b_rdata[f] : res_a_b_rdata[f];
  end

  csd_sram_2p512 u_res_f0_a (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? load_en[0] : lane_a_en[0]),
    .a_write (active_bank),
    .a_addr  (active_bank ? load_addr[0] : lane_a_addr[0]),
    .a_wdata (load_wdata[0]),
    .a_rdata (res_a_a_rdata[0]),
    .b_en    (~active_bank & lane_b_en[0]),
    .b_write (lane_b_write[0]),
    .b_addr  (lane_b_addr[0]),
    .b_wdata (lane_b_wdata[0]),
    .b_rdata (res_a_b_rdata[0])
  );

  csd_sram_2p512 u_res_f0_b (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? lane_a_en[0] : load_en[0]),
    .a_write (~active_bank),
    .a_addr  (active_bank ? lane_a_addr[0] : load_addr[0]),
    .a_wdata (load_wdata[0]),
    .a_rdata (res_b_a_rdata[0]),
    .b_en    (active_bank & lane_b_en[0]),
    .b_write (lane_b_write[0]),
    .b_addr  (lane_b_addr[0]),
    .b_wdata (lane_b_wdata[0]),
    .b_rdata (res_b_b_rdata[0])
  );

  csd_sram_2p512 u_res_f1_a (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? load_en[1] : lane_a_en[1]),
    .a_write (active_bank),
    .a_addr  (active_bank ? load_addr[1] : lane_a_addr[1]),
    .a_wdata (load_wdata[1]),
    .a_rdata (res_a_a_rdata[1]),
    .b_en    (~active_bank & lane_b_en[1]),
    .b_write (lane_b_write[1]),
    .b_addr  (lane_b_addr[1]),
    .b_wdata (lane_b_wdata[1]),
    .b_rdata (res_a_b_rdata[1])
  );

  csd_sram_2p512 u_res_f1_b (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? lane_a_en[1] : load_en[1]),
    .a_write (~active_bank),
    .a_addr  (active_bank ? lane_a_addr[1] : load_addr[1]),
    .a_wdata (load_wdata[1]),
    .a_rdata (res_b_a_rdata[1]),
    .b_en    (active_bank & lane_b_en[1]),
    .b_write (lane_b_write[1]),
    .b_addr  (lane_b_addr[1]),
    .b_wdata (lane_b_wdata[1]),
    .b_rdata (res_b_b_rdata[1])
  );

  // CORRELATION MEMORIES
  logic        corr_a_en;
  logic [7:0]  corr_a_addr;
  logic [31:0] corr_a_rdata;
  logic        corr_b_en;
  logic [7:0]  corr_b_addr;
  logic [31:0] corr_b_wdata;
  logic [31:0] corr_a_a_rdata;
  logic [31:0] corr_b_a_rdata;
  logic [31:0] corr_a_b_rdata;
  logic [31:0] corr_b_b_rdata;

  assign corr_a_rdata = active_bank ? corr_b_a_rdata : corr_a_a_rdata;

  csd_sram_2p256 u_corr_a (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? sh_cm_en : corr_a_en),
    .a_write (active_bank),
    .a_addr  (active_bank ? sh_cm_addr_a : corr_a_addr),
    .a_wdata (sh_cm_wdata_a),
    .a_rdata (corr_a_a_rdata),
    .b_en    (active_bank ? sh_cm_en : corr_b_en),
    .b_write (1'b1),
    .b_addr  (active_bank ? sh_cm_addr_b : corr_b_addr),
    .b_wdata (active_bank ? sh_cm_wdata_b : corr_b_wdata),
    .b_rdata (corr_a_b_rdata)
  );

  csd_sram_2p256 u_corr_b (
    .clk     (clk),
    .scan_en (scan_en),
    .a_en    (active_bank ? corr_a_en : sh_cm_en),
    .a_write (~active_bank),
    .a_addr  (active_bank ? corr_a_addr : sh_cm_addr_a),
    .a_wdata (sh_cm_wdata_a),
    .a_rdata (corr_b_a_rdata),
    .b_en    (active_bank ? corr_b_en : sh_cm_en),
    .b_write (1'b1),
    .b_addr  (active_bank ? corr_b_addr : sh_cm_addr_b),
    .b_wdata (active_bank ? corr_b_wdata : sh_cm_wdata_b),
    .b_rdata (corr_b_b_rdata)
  );

  // SELECTION CONTROLLER
  logic        sweep_valid;
  logic [3:0]  sweep_code;
  logic [4:0]  sweep_symbol;
  logic        sweep_field;
  logic        sweep_update;
  logic        sweep_final;
  logic        fetch_start;
  logic [3:0]  pivot_code;
  logic        corr_init;
  logic        corr_start;
  logic [15:0] candidates;
  logic [4:0]  candidate_count;
  logic [15:0] threshold;
  logic [31:0] max_value;
  logic        last_wins;
  logic        e_valid;
  logic [31:0] e_value;
  logic [3:0]  e_code;
  logic        e_final;
  logic        test_last;
  logic        test_hold;
  logic        result_start;
  logic [15:0] result_mask;
  logic [63:0] result_order;
  logic [7:0]  result_burst;
  logic [4:0]  result_sector;

  csd_select #(
    .LANES (LANES)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .shadow_full     (shadow_full),
    .shadow_burst    (shadow_burst),
    .shadow_sector   (shadow_sector),
    .swap            (swap),
    .cfg_max_codes   (cfg_max_codes),
    .thr_read        (thr_read),
    .thr_read_addr   (thr_read_addr),
    .thr_read_data   (thr_read_data),
    .sweep_valid     (sweep_valid),
    .sweep_code      (sweep_code),
    .sweep_symbol    (sweep_symbol),
    .sweep_field     (sweep_field),
    .sweep_update    (sweep_update),
    .sweep_final     (sweep_final),
    .fetch_start     (fetch_start),
    .pivot_code      (pivot_code),
    .corr_init       (corr_init),
    .corr_start      (corr_start),
    .candidates      (candidates),
    .candidate_count (candidate_count),
    .threshold       (threshold),
    .max_value       (max_value),
    .last_wins       (last_wins),
    .e_valid         (e_valid),
    .e_value         (e_value),
    .e_code          (e_code),
    .e_final         (e_final),
    .test_last       (test_last),
    .test_hold       (test_hold),
    .result_start    (result_start),
    .result_mask     (result_mask),
    .result_order    (result_order),
    .result_burst    (result_burst),
    .result_sector   (result_sector),
    .result_done     (result_done)
  );

  // LANES
  logic [35:0] lane_coef;
  logic [36:0] energy0;
  logic [36:0] energy1;
  logic        energy_valid;
  logic [3:0]  energy_code;
  logic        energy_final;

  csd_lane #(
    .FIELDS (FIELDS)
  ) u_lane0 (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_code   (sweep_code),
    .sweep_symbol (sweep_symbol),
    .sweep_field  (sweep_field),
    .sweep_update (sweep_update),
    .sweep_final  (sweep_final),
    .fetch_start  (fetch_start),
    .pivot_code   (pivot_code),
    .coef         (lane_coef),
    .a_en         (lane_a_en[FIELDS-1:0]),
    .a_addr       (lane_a_addr[FIELDS-1:0]),
    .a_rdata      (lane_a_rdata[FIELDS-1:0]),
    .b_en         (lane_b_en[FIELDS-1:0]),
    .b_write      (lane_b_write[FIELDS-1:0]),
    .b_addr       (lane_b_addr[FIELDS-1:0]),
    .b_wdata      (lane_b_wdata[FIELDS-1:0]),
    .b_rdata      (lane_b_rdata[FIELDS-1:0]),
    .energy       (energy0),
    .energy_valid (energy_valid),
    .energy_code  (energy_code),
    .energy_final (energy_final)
  );

  if (LANES == 2) begin : g_lane1
    csd_lane #(
      .FIELDS (1)
    ) u_lane1 (
      .clk          (clk),
      .rst_n        (rst_clk_n),
      .scan_en      (scan_en),
      .sweep_valid  (sweep_valid),
      .sweep_code   (sweep_code),
      .sweep_symbol (sweep_symbol),
      .sweep_field  (sweep_field),
      .sweep_update (sweep_update),
      .sweep_final  (sweep_final),
      .fetch_start  (fetch_start),
      .pivot_code   (pivot_code),
      .coef         (lane_coef),
      .a_en         (lane_a_en[1:1]),
      .a_addr       (lane_a_addr[1:1]),
      .a_rdata      (lane_a_rdata[1:1]),
      .b_en         (lane_b_en[1:1]),
      .b_write      (lane_b_write[1:1]),
      .b_addr       (lane_b_addr[1:1]),
      .b_wdata      (lane_b_wdata[1:1]),
      .b_rdata      (lane_b_rdata[1:1]),
      .energy       (energy1),
      .energy_valid (),
      .energy_code  (),
      .energy_final ()
    );
  end else begin : g_one_lane
    assign energy1 = 37'd0;
  end

  // CORRELATION UNIT
  logic [15:0] norm_mantissa;
  logic [3:0]  norm_length;

  csd_corr u_corr (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .scan_en       (scan_en),
    .init          (corr_init),
    .start         (corr_start),
    .pivot_code    (pivot_code),
    .candidates    (candidates),
    .sweep_code    (sweep_code),
    .norm_code     (energy_code),
    .a_en          (corr_a_en),
    .a_addr        (corr_a_addr),
    .a_rdata       (corr_a_rdata),
    .b_en          (corr_b_en),
    .b_addr        (corr_b_addr),
    .b_wdata       (corr_b_wdata),
    .lane_coef     (lane_coef),
    .norm_mantissa (norm_mantissa),
    .norm_length   (norm_length)
  );

  // STATISTIC UNIT
  logic [511:0] result_stats;
  logic [31:0]  result_noise;

  csd_stat u_stat (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .scan_en         (scan_en),
    .energy0         (energy0),
    .energy1         (energy1),
    .energy_valid    (energy_valid),
    .energy_code     (energy_code),
    .energy_final    (energy_final),
    .norm_mantissa   (norm_mantissa),
    .norm_length     (norm_length),
    .threshold       (threshold),
    .candidate_count (candidate_count),
    .candidates      (candidates),
    .max_value       (max_value),
    .last_wins       (last_wins),
    .e_valid         (e_valid),
    .e_value         (e_value),
    .e_code          (e_code),
    .e_final         (e_final),
    .test_last       (test_last),
    .test_hold       (test_hold),
    .result_stats    (result_stats),
    .result_noise    (result_noise)
  );

  // RESULT FORMATTER
  csd_result u_result (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .result_start  (result_start),
    .result_mask   (result_mask),
    .result_burst  (result_burst),
    .result_sector (result_sector),
    .result_noise  (result_noise),
    .result_order  (result_order),
    .result_stats  (result_stats),
    .result_done   (result_done)
  );

endmodule
