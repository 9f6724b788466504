// Correlation unit with the pivot coefficients, the Schur update of the working matrix and the Schur-term reciprocals.
module csd_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        init,
  input  logic        start,
  input  logic [3:0]  pivot_code,
  input  logic [15:0] candidates,
  input  logic [3:0]  sweep_code,
  input  logic [3:0]  norm_code,

  output logic        a_en,
  output logic [7:0]  a_addr,
  input  logic [31:0] a_rdata,
  output logic        b_en,
  output logic [7:0]  b_addr,
  output logic [31:0] b_wdata,

  output logic [35:0] lane_coef,
  output logic [15:0] norm_mantissa,
  output logic [3:0]  norm_length
);

  typedef enum logic [2:0] {
    IDLE,
    DIAGONAL,
    COLUMN,
    ROW_HEAD,
    ROW_ENTRY
  } step_t;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_DIAGONAL,
    OP_COLUMN,
    OP_ENTRY
  } op_t;

  // bit length of a Schur term
  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i])
        bit_length = 4'(i + 1);
    end
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i])
        lowest = 4'(i);
    end
  endfunction

  logic [15:0][14:0] schur;
  logic [15:0][15:0] mantissa;
  logic [15:0][35:0] coefficient;

  // READ SEQUENCER
  step_t       step;
  logic [3:0]  pivot;
  logic [3:0]  row;
  logic [3:0]  counter;
  logic [15:0] row_left;
  logic [15:0] column_left;
  logic [15:0] member;
  logic [3:0]  column;
  logic [15:0] column_next;
  logic [3:0]  row_next;

  assign column      = lowest(column_left);
  assign column_next = column_left & ~(16'd1 << column);
  assign row_next    = lowest(row_left);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (init)
            step <= DIAGONAL;
          else if (start)
            step <= COLUMN;
        end
        DIAGONAL: begin
          if (counter == 4'd15)
            step <= IDLE;
        end
        COLUMN: begin
          if (column_next == 16'd0)
            step <= ROW_HEAD;
        end
        ROW_HEAD: begin
          if ((member & ~(16'd1 << row_next)) != 16'd0)
            step <= ROW_ENTRY;
          else if ((row_left & ~(16'd1 << row_next)) == 16'd0)
            step <= IDLE;
        end
        ROW_ENTRY: begin
          if (column_next == 16'd0 && row_left == 16'd0)
            step <= IDLE;
          else if (column_next == 16'd0)
            step <= ROW_HEAD;
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (step)
      IDLE: begin
        counter     <= 4'd0;
        pivot       <= pivot_code;
        member      <= candidates;
        column_left <= candidates;
        row_left    <= candidates;
      end
      DIAGONAL: begin
        counter <= counter + 4'd1;
      end
      COLUMN: begin
        column_left <= column_next;
      end
      ROW_HEAD: begin
        row         <= row_next;
        row_left    <= row_left & ~(16'd1 << row_next);
        column_left <= member & ~(16'd1 << row_next);
      end
      ROW_ENTRY: begin
        column_left <= column_next;
      end
      default: begin
      end
    endcase
  end

  // A row head reads G[i][k] and the entries of row i follow it.
  always_comb begin
    a_en   = 1'b0;
    a_addr = {counter, counter};
    case (step)
      DIAGONAL: begin
        a_en   = 1'b1;
        a_addr = {counter, counter};
      end
      COLUMN: begin
        a_en   = 1'b1;
        a_addr = {column, pivot};
      end
      ROW_HEAD: begin
        a_en   = 1'b1;
        a_addr = {row_next, pivot};
      end
      ROW_ENTRY: begin
        a_en   = 1'b1;
        a_addr = {row, column};
      end
      default: begin
      end
    endcase
  end

  op_t        issue_op;
  logic [3:0] issue_code;

  always_comb begin
    case (step)
      DIAGONAL:  issue_op = OP_DIAGONAL;
      COLUMN:    issue_op = OP_COLUMN;
      ROW_ENTRY: issue_op = OP_ENTRY;
      default:   issue_op = OP_NONE;
    endcase
  end

  assign issue_code = (step == DIAGONAL) ? counter : column;

  // READ TAGS
  op_t        read_op [3];
  logic [3:0] read_code [3];
  logic [3:0] read_row [3];
  logic       head_pipe [3];
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_op[0]   <= OP_NONE;
      read_op[1]   <= OP_NONE;
      read_op[2]   <= OP_NONE;
      head_pipe[0] <= 1'b0;
      head_pipe[1] <= 1'b0;
      head_pipe[2] <= 1'b0;
    end else begin
      read_op[0]   <= issue_op;
      read_op[1]   <= read_op[0];
      read_op[2]   <= read_op[1];
      head_pipe[0] <= (step == ROW_HEAD);
      head_pipe[1] <= head_pipe[0];
      head_pipe[2] <= head_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    read_code[0] <= issue_code;
    read_code[1] <= read_code[0];
    read_code[2] <= read_code[1];
    read_row[0]  <= row;
    read_row[1]  <= read_row[0];
    read_row[2]  <= read_row[1];
  end

  // DATA CLOCK
  logic data_clk;
  logic busy;
  op_t  coef_op;
  op_t  schur_op;
  op_t  round_op;
  op_t  update_op;
  logic [15:0] pending;
  logic divide_run;

  assign busy = (step != IDLE) | (read_op[0] != OP_NONE) | (read_op[1] != OP_NONE) | (read_op[2] != OP_NONE) | head_pipe[1] | head_pipe[2] | (coef_op != OP_NONE) | (schur_op != OP_NONE) | (round_op != OP_NONE) | (update_op != OP_NONE) | divide_run | (pending != 16'd0);

  csd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // READ DATA
  // The read data is registered once more here, because it comes through the bank multiplexer.
  always_ff @(posedge data_clk) begin
    read_word <= a_rdata;
  end

  // PIVOT RECIPROCAL
  logic [15:0] pivot_mantissa;
  logic [3:0]  pivot_length;
  logic        pivot_clk;

  csd_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_mantissa <= mantissa[pivot_code];
    pivot_length   <= bit_length(schur[pivot_code]);
  end

  // COEFFICIENT STAGE 1
  logic signed [15:0] column_re;
  logic signed [15:0] column_im;
  logic signed [32:0] scaled_re;
  logic signed [32:0] scaled_im;
  logic        [31:0] column_word;
  logic        [3:0]  coef_code;
  logic        [31:0] row_word;

  assign column_re = read_word[15:0];
  assign column_im = read_word[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_op <= OP_NONE;
    else if (read_op[2] == OP_COLUMN)
      coef_op <= OP_COLUMN;
    else
      coef_op <= OP_NONE;
  end

  always_ff @(posedge data_clk) begin
    scaled_re   <= column_re * $signed({1'b0, pivot_mantissa});
    scaled_im   <= column_im * $signed({1'b0, pivot_mantissa});
    column_word <= read_word;
    coef_code   <= read_code[2];
  end

  // busy is always set with head_pipe[2], so the gate leaves it out.
  logic row_clk;

  csd_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (head_pipe[2]),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_word <= read_word;
  end

  // COEFFICIENT STAGE 2
  // a = sat18(rnd(G[j][k] * m_k, b_k + 1))
  // The saturation is decided on the shifted product, ahead of the rounding adder:
  // (s + 1) >>> 1 exceeds 131071 exactly when s >= 262143, and falls below -131072
  // exactly when s < -262145. Only bits 18:1 of the rounded sum are then used.
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic        [18:0] half_coef_re;
  logic        [18:0] half_coef_im;
  logic        [17:0] coef_re;
  logic        [17:0] coef_im;

  assign shifted_re   = scaled_re >>> pivot_length;
  assign shifted_im   = scaled_im >>> pivot_length;
  assign half_coef_re = shifted_re[18:0] + 19'd1;
  assign half_coef_im = shifted_im[18:0] + 19'd1;
  assign coef_re      = (shifted_re >= 33'sd262143) ? 18'h1ffff : (shifted_re < -33'sd262145) ? 18'h20000 : half_coef_re[18:1];
  assign coef_im      = (shifted_im >= 33'sd262143) ? 18'h1ffff : (shifted_im < -33'sd262145) ? 18'h20000 : half_coef_im[18:1];

  // SCHUR OPERANDS
  // Column results enter here one cycle after the stage 1 registers, entries straight from the read.
  logic [31:0] operand_g;
  logic [35:0] operand_a;
  logic [31:0] operand_x;
  logic [3:0]  operand_row;
  logic [3:0]  operand_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      schur_op <= OP_NONE;
    else if (coef_op == OP_COLUMN)
      schur_op <= OP_DIAGONAL;
    else if (read_op[2] == OP_ENTRY)
      schur_op <= OP_ENTRY;
    else
      schur_op <= OP_NONE;
  end

  logic [15:0] coef_write;

  always_comb begin
    coef_write = 16'd0;
    if (coef_op == OP_COLUMN)
      coef_write[coef_code] = 1'b1;
  end

  always_ff @(posedge data_clk) begin
    if (coef_op == OP_COLUMN) begin
      operand_g      <= column_word;
      operand_a      <= {coef_im, coef_re};
      operand_column <= coef_code;
    end else begin
      operand_g      <= row_word;
      operand_a      <= coefficient[read_code[2]];
      operand_column <= read_code[2];
    end
  end

  logic entry_operand_clk;

  csd_clock_gate u_entry_operand_gate (
    .clk       (clk),
    .enable    (busy & (coef_op != OP_COLUMN)),
    .scan_en   (scan_en),
    .gated_clk (entry_operand_clk)
  );

  always_ff @(posedge entry_operand_clk) begin
    operand_x   <= read_word;
    operand_row <= read_row[2];
  end

  // COEFFICIENT FILE
  for (genvar j = 0; j < 16; j++) begin : g_coefficient
    logic entry_clk;

    csd_clock_gate u_gate (
      .clk       (clk),
      .enable    (coef_write[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [35:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {coef_im, coef_re};
    end

    assign coefficient[j] = word;
  end

  // SCHUR STAGE 1: PRODUCTS
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [33:0] prod_rr;
  logic signed [33:0] prod_ii;
  logic signed [33:0] prod_ir;
  logic signed [33:0] prod_ri;
  logic        [31:0] round_x;
  logic        [3:0]  round_row;
  logic        [3:0]  round_column;

  assign g_re = operand_g[15:0];
  assign g_im = operand_g[31:16];
  assign a_re = operand_a[17:0];
  assign a_im = operand_a[35:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      round_op <= OP_NONE;
    else
      round_op <= schur_op;
  end

  always_ff @(posedge data_clk) begin
    prod_rr      <= g_re * a_re;
    prod_ii      <= g_im * a_im;
    prod_ir      <= g_im * a_re;
    prod_ri      <= g_re * a_im;
    round_x      <= operand_x;
    round_row    <= operand_row;
    round_column <= operand_column;
  end

  // SCHUR STAGE 2: ROUNDING
  // G[i][k] * conj(a_j), real and imaginary parts
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [22:0] half_re;
  logic signed [22:0] half_im;
  logic signed [21:0] delta_re;
  logic signed [21:0] delta_im;
  logic        [31:0] update_x;
  logic        [3:0]  update_row;
  logic        [3:0]  update_column;

  assign sum_re  = 35'(prod_rr) + 35'(prod_ii);
  assign sum_im  = 35'(prod_ir) - 35'(prod_ri);
  assign half_re = 23'(sum_re >>> 13) + 23'sd1;
  assign half_im = 23'(sum_im >>> 13) + 23'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_op <= OP_NONE;
    else
      update_op <= round_op;
  end

  always_ff @(posedge data_clk) begin
    delta_re      <= 22'(half_re >>> 1);
    delta_im      <= 22'(half_im >>> 1);
    update_x      <= round_x;
    update_row    <= round_row;
    update_column <= round_column;
  end

  // SCHUR STAGE 3: UPDATE
  logic signed [22:0] entry_re;
  logic signed [22:0] entry_im;
  logic signed [23:0] term;
  logic        [14:0] term_clamped;

  assign entry_re = 23'($signed(update_x[15:0])) - 23'(delta_re);
  assign entry_im = 23'($signed(update_x[31:16])) - 23'(delta_im);
  assign term     = 24'($signed({1'b0, schur[update_column]})) - 24'(delta_re);

  assign term_clamped = (term < 24'sd1) ? 15'd1 : (term > 24'sd32767) ? 15'd32767 : term[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b_en <= 1'b0;
    else
      b_en <= (update_op == OP_ENTRY);
  end

  always_ff @(posedge data_clk) begin
    b_addr     <= {update_row, update_column};
    b_wdata[15:0]  <= (entry_re > 23'sd32767) ? 16'h7fff : (entry_re < -23'sd32768) ? 16'h8000 : entry_re[15:0];
    b_wdata[31:16] <= (entry_im > 23'sd32767) ? 16'h7fff : (entry_im < -23'sd32768) ? 16'h8000 : entry_im[15:0];
  end

  // SCHUR TERMS
  // The diagonal of R seeds them in pass 0, the diagonal operations update them later.
  logic signed [15:0] diagonal_re;
  logic        [14:0] diagonal_clamped;
  logic [15:0]        schur_write;
  logic [14:0]        schur_data;

  assign diagonal_re      = read_word[15:0];
  assign diagonal_clamped = (diagonal_re < 16'sd1) ? 15'd1 : diagonal_re[14:0];

  always_comb begin
    schur_write = 16'd0;
    if (read_op[2] == OP_DIAGONAL)
      schur_write[read_code[2]] = 1'b1;
    else if (update_op == OP_DIAGONAL)
      schur_write[update_column] = 1'b1;
  end

  assign schur_data = (read_op[2] == OP_DIAGONAL) ? diagonal_clamped : term_clamped;

  for (genvar j = 0; j < 16; j++) begin : g_schur
    logic entry_clk;

    csd_clock_gate u_gate (
      .clk       (clk),
      .enable    (schur_write[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [14:0] term_word;

    always_ff @(posedge entry_clk) begin
      term_word <= schur_data;
    end

    assign schur[j] = term_word;
  end

  // RECIPROCAL
  // m = floor((2^30 - 1) / v) by restoring division, one quotient bit a cycle.
  logic [3:0]  divide_step;
  logic [3:0]  divide_code;
  logic [14:0] divisor;
  logic [15:0] remainder;
  logic [14:0] quotient;
  logic [3:0]  next_pending;
  logic [3:0]  next_length;
  logic [15:0] mantissa_write;

  assign next_pending = lowest(pending);
  assign next_length  = bit_length(schur[next_pending]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 16'd0;
      divide_run <= 1'b0;
    end else begin
      pending <= (pending | schur_write) & ~((!divide_run && pending != 16'd0) ? (16'd1 << next_pending) : 16'd0);
      if (!divide_run)
        divide_run <= (pending != 16'd0);
      else if (divide_step == 4'd15)
        divide_run <= 1'b0;
    end
  end

  logic [16:0] trial;
  logic [15:0] step_remainder;

  assign trial          = {remainder, 1'b1} - {2'b00, divisor};
  assign step_remainder = trial[16] ? {remainder[14:0], 1'b1} : trial[15:0];

  always_ff @(posedge data_clk) begin
    if (!divide_run) begin
      divide_step <= 4'd0;
      remainder   <= 16'h3fff;
    end else begin
      divide_step <= divide_step + 4'd1;
      remainder   <= step_remainder;
    end
  end

  // busy is always set with divide_run, so the quotient's gate leaves it out.
  logic divisor_clk;
  logic quotient_clk;

  csd_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (busy & ~divide_run),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  csd_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (divide_run),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divide_code <= next_pending;
    divisor     <= 15'(schur[next_pending] << (4'd15 - next_length));
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[13:0], ~trial[16]};
  end

  always_comb begin
    mantissa_write = 16'd0;
    if (divide_run && divide_step == 4'd15)
      mantissa_write[divide_code] = 1'b1;
  end

  for (genvar j = 0; j < 16; j++) begin : g_mantissa
    logic entry_clk;

    csd_clock_gate u_gate (
      .clk       (clk),
      .enable    (mantissa_write[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [15:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {quotient, ~trial[16]};
    end

    assign mantissa[j] = word;
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    lane_coef <= coefficient[sweep_code];
  end

  assign norm_mantissa = mantissa[norm_code];
  assign norm_length   = bit_length(schur[norm_code]);

endmodule
