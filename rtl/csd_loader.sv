// Input loader for the matched-filter and correlation frames of the next burst.
module csd_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic [63:0] mf_data,
  input  logic        mf_last,

  input  logic        cm_valid,
  output logic        cm_ready,
  input  logic [63:0] cm_data,
  input  logic        cm_last,

  output logic        sh_res0_en,
  output logic [8:0]  sh_res0_addr,
  output logic [31:0] sh_res0_wdata,
  output logic        sh_res1_en,
  output logic [8:0]  sh_res1_addr,
  output logic [31:0] sh_res1_wdata,

  output logic        sh_cm_en,
  output logic [7:0]  sh_cm_addr_a,
  output logic [31:0] sh_cm_wdata_a,
  output logic [7:0]  sh_cm_addr_b,
  output logic [31:0] sh_cm_wdata_b,

  output logic        shadow_full,
  output logic [7:0]  shadow_burst,
  output logic [4:0]  shadow_sector,
  input  logic        swap,
  output logic        active_bank,

  output logic        ev_mf_error,
  output logic        ev_cm_error,
  output logic        ev_pair_error
);

  localparam logic [3:0] LAST_CODE = 4'd15;
  localparam logic [4:0] LAST_SYMBOL = 5'd21;
  localparam logic [6:0] LAST_CM_BEAT = 7'd127;

  // MATCHED-FILTER FRAMING
  logic       mf_take;
  logic       mf_header;                // next beat is a header
  logic       mf_discard;               // dropping the tail of a long frame
  logic       mf_full;
  logic       mf_full_next;
  logic       mf_at_end;
  logic       mf_good_end;
  logic       mf_error;
  logic [3:0] mf_code;
  logic [4:0] mf_symbol;
  logic [7:0] mf_burst;
  logic [4:0] mf_sector;

  assign mf_take = mf_valid & mf_ready;
  assign mf_at_end = ~mf_header & (mf_code == LAST_CODE) & (mf_symbol == LAST_SYMBOL);
  assign mf_good_end = mf_take & ~mf_discard & mf_at_end & mf_last;
  assign mf_error = mf_take & ~mf_discard & (mf_at_end ^ mf_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_header <= 1'b1;
      mf_discard <= 1'b0;
      mf_code <= 4'd0;
      mf_symbol <= 5'd0;
    end else if (mf_take) begin
      if (mf_discard) begin
        mf_discard <= ~mf_last;
      end else if (mf_last) begin
        mf_header <= 1'b1;
      end else if (mf_at_end) begin
        mf_header <= 1'b1;
        mf_discard <= 1'b1;
      end else if (mf_header) begin
        mf_header <= 1'b0;
        mf_code <= 4'd0;
        mf_symbol <= 5'd0;
      end else if (mf_symbol == LAST_SYMBOL) begin
        mf_code <= mf_code + 4'd1;
        mf_symbol <= 5'd0;
      end else begin
        mf_symbol <= mf_symbol + 5'd1;
      end
    end
  end

  // A short frame may overwrite these, which is harmless because the slot is still open.
  always_ff @(posedge clk) begin
    if (mf_take & ~mf_discard & mf_header) begin
      mf_burst <= mf_data[7:0];
      mf_sector <= mf_data[12:8];
    end
  end

  // CORRELATION FRAMING
  logic       cm_take;
  logic       cm_header;
  logic       cm_discard;
  logic       cm_full;
  logic       cm_full_next;
  logic       cm_at_end;
  logic       cm_good_end;
  logic       cm_error;
  logic [6:0] cm_beat;                  // row * 8 + column pair
  logic [7:0] cm_burst;

  assign cm_take = cm_valid & cm_ready;
  assign cm_at_end = ~cm_header & (cm_beat == LAST_CM_BEAT);
  assign cm_good_end = cm_take & ~cm_discard & cm_at_end & cm_last;
  assign cm_error = cm_take & ~cm_discard & (cm_at_end ^ cm_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_header <= 1'b1;
      cm_discard <= 1'b0;
      cm_beat <= 7'd0;
    end else if (cm_take) begin
      if (cm_discard) begin
        cm_discard <= ~cm_last;
      end else if (cm_last) begin
        cm_header <= 1'b1;
      end else if (cm_at_end) begin
        cm_header <= 1'b1;
        cm_discard <= 1'b1;
      end else if (cm_header) begin
        cm_header <= 1'b0;
        cm_beat <= 7'd0;
      end else begin
        cm_beat <= cm_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cm_take & ~cm_discard & cm_header)
      cm_burst <= cm_data[7:0];
  end

  // PAIRING
  logic       pair_check;
  logic       pair_match;
  logic       mf_older;
  logic [7:0] burst_gap;

  assign pair_check = mf_full & cm_full & ~shadow_full;
  assign burst_gap = cm_burst - mf_burst;
  assign pair_match = (burst_gap == 8'd0);
  assign mf_older = ~pair_match & ~burst_gap[7];

  assign mf_full_next = (swap | (pair_check & mf_older)) ? 1'b0 : (mf_full | mf_good_end);
  assign cm_full_next = (swap | (pair_check & ~pair_match & ~mf_older)) ? 1'b0 : (cm_full | cm_good_end);

  // Ready follows the slot from the edge after the last beat, and is low through reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_full <= 1'b0;
      cm_full <= 1'b0;
      mf_ready <= 1'b0;
      cm_ready <= 1'b0;
      shadow_full <= 1'b0;
      active_bank <= 1'b0;
      ev_mf_error <= 1'b0;
      ev_cm_error <= 1'b0;
      ev_pair_error <= 1'b0;
    end else begin
      mf_full <= mf_full_next;
      cm_full <= cm_full_next;
      mf_ready <= ~mf_full_next;
      cm_ready <= ~cm_full_next;

      if (swap)
        shadow_full <= 1'b0;
      else if (pair_check & pair_match)
        shadow_full <= 1'b1;

      active_bank <= active_bank ^ swap;

      ev_mf_error <= mf_error;
      ev_cm_error <= cm_error;
      ev_pair_error <= pair_check & ~pair_match;
    end
  end

  assign shadow_burst = mf_burst;
  assign shadow_sector = mf_sector;

  // SHADOW WRITES
  logic       res_write;
  logic [8:0] res_address;
  logic [6:0] cm_write_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_write <= 1'b0;
      sh_cm_en <= 1'b0;
    end else begin
      res_write <= mf_take & ~mf_discard & ~mf_header;
      sh_cm_en <= cm_take & ~cm_discard & ~cm_header;
    end
  end

  // Data registers load on each accepted beat, through a gated clock instead of an enable mux.
  logic mf_data_clk;
  logic cm_data_clk;

  csd_clock_gate u_mf_gate (
    .clk       (clk),
    .enable    (mf_take),
    .scan_en   (scan_en),
    .gated_clk (mf_data_clk)
  );

  csd_clock_gate u_cm_gate (
    .clk       (clk),
    .enable    (cm_take),
    .scan_en   (scan_en),
    .gated_clk (cm_data_clk)
  );

  always_ff @(posedge mf_data_clk) begin
    res_address <= {mf_code, mf_symbol};
    sh_res0_wdata <= mf_data[31:0];
    sh_res1_wdata <= mf_data[63:32];
  end

  always_ff @(posedge cm_data_clk) begin
    cm_write_beat <= cm_beat;
    sh_cm_wdata_a <= cm_data[31:0];
    sh_cm_wdata_b <= cm_data[63:32];
  end

  assign sh_res0_en = res_write;
  assign sh_res0_addr = res_address;
  assign sh_res1_en = res_write;
  assign sh_res1_addr = res_address;
  assign sh_cm_addr_a = {cm_write_beat, 1'b0};
  assign sh_cm_addr_b = {cm_write_beat, 1'b1};

endmodule
