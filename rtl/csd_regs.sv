// AHB-Lite registers, threshold table port and the crossings between hclk and clk.
module csd_regs (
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

  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clk_n,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        thr_en,
  output logic        thr_write,
  output logic [8:0]  thr_addr,
  output logic [15:0] thr_wdata,
  input  logic [15:0] thr_rdata,

  input  logic        thr_read,
  input  logic [8:0]  thr_read_addr,
  output logic [15:0] thr_read_data,

  output logic [4:0]  cfg_max_codes,

  input  logic        ev_done,
  input  logic        ev_mf_error,
  input  logic        ev_cm_error,
  input  logic        ev_pair_error
);

  localparam logic [31:0] ID_VALUE = 32'h4353_4401;
  localparam logic [4:0] CFG_RESET = 5'd16;

  // RESETS
  logic hresetn_clk;                    // clk copy of hresetn
  logic crossing_rst_n;                 // clk side of the event and configuration crossings
  logic thr_reset_in_n;
  logic thr_rst_n;                      // synchronous clear of the threshold port
  logic thr_engine_rst_n;               // synchronous clear of the engine's read path

  // The clk copy of hresetn asserts on a clk edge, because cfg_max_codes feeds engine
  // flops that hresetn does not reset.
  csd_reset_sync #(.ASYNC_ASSERT(1'b0)) u_hresetn_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hresetn_clk)
  );

  assign crossing_rst_n = rst_clk_n & hresetn_clk;

  assign thr_reset_in_n = rst_n & hresetn;

  csd_reset_sync #(.ASYNC_ASSERT(1'b0)) u_thr_reset_sync (
    .clk       (clk),
    .rst_in_n  (thr_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (thr_rst_n)
  );

  // The engine's reads take only rst_n, so that hresetn alone never cuts a threshold copy.
  csd_reset_sync #(.ASYNC_ASSERT(1'b0)) u_thr_engine_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (thr_engine_rst_n)
  );

  // CLK DOMAIN STATE
  logic clk_ready;

  // No reset, so that CLK_READY is right in the first cycle after hresetn.
  csd_sync u_clk_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_clk_n),
    .q     (clk_ready)
  );

  // ADDRESS PHASE
  logic       transfer;
  logic       bad_transfer;
  logic       thr_select;
  logic       reg_select;
  logic [2:0] reg_index;

  assign transfer = hsel & htrans[1] & hready;
  assign bad_transfer = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
  assign thr_select = haddr[11];
  assign reg_select = (haddr[11:5] == 7'd0);
  assign reg_index = haddr[4:2];

  // REGISTER FILE
  logic        ctrl_write;              // data-phase write strobes
  logic        cfg_write;
  logic        status_write;
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_next;
  logic [4:0]  cfg;
  logic [4:0]  cfg_next;
  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic [3:0]  status_kept;
  logic [15:0] bursts;
  logic [3:0]  event_hclk;              // {pair, cm, mf, done} arriving this cycle
  logic [31:0] read_value;

  assign ctrl_next = ctrl_write ? hwdata[1:0] : ctrl;
  assign cfg_next = cfg_write ? hwdata[4:0] : cfg;
  assign status_clear = status_write ? hwdata[3:0] : 4'd0;
  assign status_kept = status & ~status_clear;

  // Reads take the value after a write in the same cycle, so a read right behind a write sees it.
  always_comb begin
    read_value = 32'd0;
    if (reg_select) begin
      case (reg_index)
        3'd0: read_value = ID_VALUE;
        3'd1: read_value[1:0] = ctrl_next;
        3'd2: read_value[4:0] = cfg_next;
        3'd3: begin
          read_value[3:0] = status_kept;
          read_value[8] = clk_ready;
        end
        3'd4: read_value[15:0] = bursts;
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl <= 2'd0;
      cfg <= CFG_RESET;
      status <= 4'd0;
      bursts <= 16'd0;
      irq <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      cfg <= cfg_next;
      status <= status_kept | event_hclk;
      bursts <= bursts + {15'd0, event_hclk[0]};
      irq <= (status[0] & ctrl[0]) | ((status[3:1] != 3'd0) & ctrl[1]);
    end
  end

  // AHB RESPONSE
  logic        thr_pending;             // THR data phase waiting for the clk side
  logic        thr_request;
  logic        thr_ack_hclk;
  logic        thr_issue;
  logic [8:0]  thr_next_address;
  logic        thr_next_write;
  logic [8:0]  thr_held_address;
  logic        thr_held_write;
  logic [15:0] thr_held_data;
  logic [15:0] thr_read_hold;

  assign thr_issue = thr_pending & clk_ready & ~thr_request & ~thr_ack_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      thr_pending <= 1'b0;
      thr_request <= 1'b0;
      ctrl_write <= 1'b0;
      cfg_write <= 1'b0;
      status_write <= 1'b0;
    end else begin
      ctrl_write <= 1'b0;
      cfg_write <= 1'b0;
      status_write <= 1'b0;

      if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (thr_pending) begin
        if (thr_request && thr_ack_hclk) begin
          thr_pending <= 1'b0;
          thr_request <= 1'b0;
          hreadyout <= 1'b1;
          if (!thr_next_write)
            hrdata <= {16'd0, thr_read_hold};
        end else if (!clk_ready) begin
          thr_pending <= 1'b0;
          thr_request <= 1'b0;
          hresp <= 1'b1;
        end else if (thr_issue) begin
          thr_request <= 1'b1;
        end
      end else if (transfer) begin
        if (bad_transfer || (thr_select && !clk_ready)) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (thr_select) begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
          thr_pending <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          ctrl_write <= hwrite & reg_select & (reg_index == 3'd1);
          cfg_write <= hwrite & reg_select & (reg_index == 3'd2);
          status_write <= hwrite & reg_select & (reg_index == 3'd3);
          if (!hwrite)
            hrdata <= read_value;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // THRESHOLD REQUEST (hclk)
  // The held address and data change only while both request and acknowledge are low,
  // so the clk side never sees them move under a request.
  always_ff @(posedge hclk) begin
    if (transfer) begin
      thr_next_address <= haddr[10:2];
      thr_next_write <= hwrite;
    end
    if (thr_issue) begin
      thr_held_address <= thr_next_address;
      thr_held_write <= thr_next_write;
      thr_held_data <= hwdata[15:0];
    end
  end

  // THRESHOLD PORT (clk)
  logic        thr_request_clk;
  logic        thr_ack;
  logic        engine_request;
  logic [8:0]  engine_address;
  logic        ahb_access;
  logic [2:0]  read_wait;               // one-hot age of an AHB read in the macro
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [15:0] port_data;

  // Left without a reset because the sequencer below clears synchronously around it.
  csd_sync u_thr_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (thr_request),
    .q     (thr_request_clk)
  );

  csd_sync u_thr_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (thr_ack),
    .q     (thr_ack_hclk)
  );

  // The engine always wins the port, so its reads return after exactly four cycles.
  assign ahb_access = thr_rst_n & ~engine_request & thr_request_clk & ~thr_ack & (read_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!thr_engine_rst_n) begin
      engine_request <= 1'b0;
      port_enable <= 1'b0;
      port_write <= 1'b0;
    end else begin
      engine_request <= thr_read;
      port_enable <= engine_request | ahb_access;
      port_write <= ahb_access & thr_held_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!thr_rst_n) begin
      read_wait <= 3'd0;
      thr_ack <= 1'b0;
    end else begin
      read_wait <= {read_wait[1:0], ahb_access & ~thr_held_write};

      if (ahb_access & thr_held_write)
        thr_ack <= 1'b1;
      else if (read_wait[2])
        thr_ack <= 1'b1;
      else if (!thr_request_clk)
        thr_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    engine_address <= thr_read_addr;
    if (engine_request) begin
      port_address <= engine_address;
    end else if (ahb_access) begin
      port_address <= thr_held_address;
      port_data <= thr_held_data;
    end
    if (read_wait[2])
      thr_read_hold <= thr_rdata;
  end

  // Scan shift must never write the table, which keeps its contents across resets.
  assign thr_en = port_enable & ~scan_en;
  assign thr_write = port_write;
  assign thr_addr = port_address;
  assign thr_wdata = port_data;
  assign thr_read_data = thr_rdata;

  // EVENT CROSSING
  logic [3:0] event_in;
  logic [3:0] event_pending;
  logic [3:0] event_held;
  logic       event_send;
  logic       event_request;
  logic       event_ack_clk;
  logic       event_request_hclk;
  logic       event_ack;
  logic       event_take;

  assign event_in = {ev_pair_error, ev_cm_error, ev_mf_error, ev_done};

  // The acknowledge synchronizer starts busy, so a reset of clk alone waits out a transfer
  // that hclk has not finished.
  csd_sync #(.RESET_VALUE(1'b1)) u_event_ack_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (event_ack),
    .q     (event_ack_clk)
  );

  assign event_send = ~event_request & ~event_ack_clk & (event_pending != 4'd0);

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      event_request <= 1'b0;
      event_pending <= 4'd0;
    end else if (event_send) begin
      event_request <= 1'b1;
      event_pending <= event_in;
    end else begin
      if (event_request & event_ack_clk)
        event_request <= 1'b0;
      event_pending <= event_pending | event_in;
    end
  end

  always_ff @(posedge clk) begin
    if (event_send)
      event_held <= event_pending;
  end

  csd_sync u_event_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_request),
    .q     (event_request_hclk)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      event_ack <= 1'b0;
    else
      event_ack <= event_request_hclk;
  end

  assign event_take = event_request_hclk & ~event_ack;
  assign event_hclk = event_take ? event_held : 4'd0;

  // CONFIGURATION MIRROR
  logic       cfg_request;
  logic       cfg_ack_hclk;
  logic       cfg_send;
  logic [4:0] cfg_held;
  logic       cfg_request_clk;
  logic       cfg_ack;

  csd_sync #(.RESET_VALUE(1'b1)) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_hclk)
  );

  assign cfg_send = ~cfg_request & ~cfg_ack_hclk;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      cfg_request <= 1'b0;
    else if (cfg_send)
      cfg_request <= 1'b1;
    else if (cfg_ack_hclk)
      cfg_request <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (cfg_send)
      cfg_held <= cfg;
  end

  csd_sync u_cfg_request_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_clk)
  );

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_max_codes <= CFG_RESET;
    end else begin
      cfg_ack <= cfg_request_clk;
      if (cfg_request_clk & ~cfg_ack)
        cfg_max_codes <= cfg_held;
    end
  end

endmodule
