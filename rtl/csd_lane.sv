// Update lane that removes the pivot from each candidate residual, writes it back and sums its energy.
module csd_lane #(
  parameter int FIELDS = 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           sweep_valid,
  input  logic [3:0]                     sweep_code,
  input  logic [4:0]                     sweep_symbol,
  input  logic                           sweep_field,
  input  logic                           sweep_update,
  input  logic                           sweep_final,
  input  logic                           fetch_start,
  input  logic [3:0]                     pivot_code,
  input  logic [35:0]                    coef,          // imaginary in 35:18, real in 17:0

  output logic [FIELDS-1:0]              a_en,
  output logic [FIELDS-1:0][8:0]         a_addr,
  input  logic [FIELDS-1:0][31:0]        a_rdata,
  output logic [FIELDS-1:0]              b_en,
  output logic [FIELDS-1:0]              b_write,
  output logic [FIELDS-1:0][8:0]         b_addr,
  output logic [FIELDS-1:0][31:0]        b_wdata,
  input  logic [FIELDS-1:0][31:0]        b_rdata,

  output logic [36:0]                    energy,
  output logic                           energy_valid,
  output logic [3:0]                     energy_code,
  output logic                           energy_final
);

  localparam int WORDS = 22;
  localparam int DEPTH = 13;

  // PIVOT FETCH
  // Words 0 to 3 come on both ports before the sweep starts, the rest on port B beside it.
  logic       fetch_run;
  logic [4:0] fetch_step;
  logic       fetch_a;
  logic [4:0] fetch_word_a;
  logic [4:0] fetch_word_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run  <= 1'b0;
      fetch_step <= 5'd0;
    end else if (fetch_start) begin
      fetch_run  <= 1'b1;
      fetch_step <= 5'd0;
    end else if (fetch_run) begin
      fetch_run  <= (fetch_step != 5'd19);
      fetch_step <= fetch_step + 5'd1;
    end
  end

  assign fetch_a      = fetch_run & (fetch_step < 5'd2);
  assign fetch_word_a = {fetch_step[3:0], 1'b0};
  assign fetch_word_b = fetch_a ? {fetch_step[3:0], 1'b1} : fetch_step + 5'd2;

  logic [1:0]       fetch_a_pipe;
  logic [1:0]       fetch_b_pipe;
  logic [1:0][4:0]  fetch_word_a_pipe;
  logic [1:0][4:0]  fetch_word_b_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_a_pipe <= 2'b00;
      fetch_b_pipe <= 2'b00;
    end else begin
      fetch_a_pipe <= {fetch_a_pipe[0], fetch_a};
      fetch_b_pipe <= {fetch_b_pipe[0], fetch_run};
    end
  end

  always_ff @(posedge clk) begin
    fetch_word_a_pipe <= {fetch_word_a_pipe[0], fetch_word_a};
    fetch_word_b_pipe <= {fetch_word_b_pipe[0], fetch_word_b};
  end

  // PIVOT REGISTER FILE
  logic [FIELDS*WORDS-1:0][31:0] pivot;

  for (genvar f = 0; f < FIELDS; f++) begin : g_pivot_field
    for (genvar w = 0; w < WORDS; w++) begin : g_pivot_word
      logic from_a;
      logic from_b;
      logic word_clk;

      assign from_a = fetch_a_pipe[1] & (fetch_word_a_pipe[1] == w);
      assign from_b = fetch_b_pipe[1] & (fetch_word_b_pipe[1] == w);

      csd_clock_gate u_gate (
        .clk       (clk),
        .enable    (from_a | from_b),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [31:0] word;

      always_ff @(posedge word_clk) begin
        word <= from_a ? a_rdata[f] : b_rdata[f];
      end

      assign pivot[f*WORDS+w] = word;
    end
  end

  // STAGE CONTROL
  // Flags run on the free clock, so that the data stages can be gated while the lane is idle.
  logic [6:1]      stage_valid;
  logic [6:1]      stage_first;
  logic [6:1]      stage_last;
  logic [5:1]      stage_update;
  logic [6:1]      stage_final;
  logic [6:1][3:0] stage_code;
  logic [5:1][4:0] stage_symbol;
  logic [5:1]      stage_field;
  logic            sweep_first;
  logic            sweep_last;

  assign sweep_first = (sweep_symbol == 5'd0) & (sweep_field == 1'b0);
  assign sweep_last  = (sweep_symbol == 5'd21) & (sweep_field == 1'(FIELDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], sweep_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_first  <= {stage_first[5:1], sweep_first};
    stage_last   <= {stage_last[5:1], sweep_last};
    stage_update <= {stage_update[4:1], sweep_update};
    stage_final  <= {stage_final[5:1], sweep_final};
    stage_code   <= {stage_code[5:1], sweep_code};
    stage_symbol <= {stage_symbol[4:1], sweep_symbol};
    stage_field  <= {stage_field[4:1], sweep_field};
  end

  // WRITE QUEUE CONTROL
  // Every result waits DEPTH cycles, which keeps port B free for the pivot fetch at the start of a pass.
  logic [DEPTH:1] queue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= {queue_valid[DEPTH-1:1], stage_valid[5] & stage_update[5]};
    end
  end

  // DATA CLOCK
  logic data_enable;
  logic data_clk;

  assign data_enable = sweep_valid | (|stage_valid) | (|queue_valid);

  csd_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // READ PORTS
  logic [5:0] sweep_word;

  assign sweep_word = (FIELDS == 2 && sweep_field) ? 6'(sweep_symbol) + 6'd22 : 6'(sweep_symbol);

  for (genvar f = 0; f < FIELDS; f++) begin : g_ports
    assign a_en[f]   = (sweep_valid & (sweep_field == 1'(f))) | fetch_a;
    assign a_addr[f] = sweep_valid ? {sweep_code, sweep_symbol} : {pivot_code, fetch_word_a};
  end

  // STAGE 1: PIVOT WORD AND COEFFICIENT
  // The word select is kept one-hot, so that the wide read needs no decoder after the register.
  logic [31:0]              pivot_word;
  logic [31:0]              pivot_selected;
  logic [35:0]              coef_held;
  logic [FIELDS*WORDS-1:0]  word_select;

  always_ff @(posedge clk) begin
    word_select <= (FIELDS*WORDS)'(1) << sweep_word;
  end

  // Each bit is a reduction OR, which maps to a balanced tree. An accumulating loop was
  // mapped as a 44-deep chain of AND-OR gates that missed the clock.
  for (genvar b = 0; b < 32; b++) begin : g_pivot_bit
    logic [FIELDS*WORDS-1:0] column;

    for (genvar i = 0; i < FIELDS*WORDS; i++) begin : g_word
      assign column[i] = pivot[i][b];
    end

    assign pivot_selected[b] = |(column & word_select);
  end

  always_ff @(posedge data_clk) begin
    pivot_word <= pivot_selected;
    if (stage_valid[1] & stage_first[1])
      coef_held <= coef;
  end

  // STAGE 2: PRODUCTS
  logic signed [17:0] coef_re;
  logic signed [17:0] coef_im;
  logic signed [15:0] pivot_re;
  logic signed [15:0] pivot_im;
  logic        [31:0] sample;
  logic signed [33:0] prod_rr;
  logic signed [33:0] prod_ii;
  logic signed [33:0] prod_ri;
  logic signed [33:0] prod_ir;
  logic        [31:0] sample3;

  assign coef_re  = coef_held[17:0];
  assign coef_im  = coef_held[35:18];
  assign pivot_re = pivot_word[15:0];
  assign pivot_im = pivot_word[31:16];
  assign sample   = (FIELDS == 2) ? a_rdata[stage_field[2]] : a_rdata[0];

  always_ff @(posedge data_clk) begin
    prod_rr <= coef_re * pivot_re;
    prod_ii <= coef_im * pivot_im;
    prod_ri <= coef_re * pivot_im;
    prod_ir <= coef_im * pivot_re;
    sample3 <= sample;
  end

  // STAGE 3: ROUNDED PRODUCT
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [22:0] half_re;
  logic signed [22:0] half_im;
  logic signed [21:0] round_re;
  logic signed [21:0] round_im;
  logic        [31:0] sample4;

  assign sum_re  = 35'(prod_rr) - 35'(prod_ii);
  assign sum_im  = 35'(prod_ri) + 35'(prod_ir);
  assign half_re = 23'(sum_re >>> 13) + 23'sd1;
  assign half_im = 23'(sum_im >>> 13) + 23'sd1;

  always_ff @(posedge data_clk) begin
    round_re <= 22'(half_re >>> 1);
    round_im <= 22'(half_im >>> 1);
    sample4  <= sample3;
  end

  // STAGE 4: SUBTRACT AND SATURATE
  logic signed [22:0] diff_re;
  logic signed [22:0] diff_im;
  logic        [15:0] new_re;
  logic        [15:0] new_im;
  logic        [31:0] result;

  assign diff_re = 23'($signed(sample4[15:0])) - 23'(round_re);
  assign diff_im = 23'($signed(sample4[31:16])) - 23'(round_im);
  assign new_re  = (diff_re > 23'sd32767) ? 16'h7fff : (diff_re < -23'sd32768) ? 16'h8000 : diff_re[15:0];
  assign new_im  = (diff_im > 23'sd32767) ? 16'h7fff : (diff_im < -23'sd32768) ? 16'h8000 : diff_im[15:0];

  always_ff @(posedge data_clk) begin
    result <= stage_update[4] ? {new_im, new_re} : sample4;
  end

  // STAGE 5: SQUARES
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;
  logic signed [31:0] square_full_re;
  logic signed [31:0] square_full_im;
  logic        [30:0] square_re;
  logic        [30:0] square_im;

  assign result_re = result[15:0];
  assign result_im = result[31:16];
  assign square_full_re = result_re * result_re;
  assign square_full_im = result_im * result_im;

  always_ff @(posedge data_clk) begin
    square_re <= square_full_re[30:0];
    square_im <= square_full_im[30:0];
  end

  // STAGE 6: ENERGY
  logic [36:0] square_sum;

  assign square_sum = 37'(square_re) + 37'(square_im);

  always_ff @(posedge data_clk) begin
    if (stage_valid[6])
      energy <= stage_first[6] ? square_sum : energy + square_sum;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      energy_valid <= 1'b0;
    else
      energy_valid <= stage_valid[6] & stage_last[6];
  end

  always_ff @(posedge clk) begin
    energy_code  <= stage_code[6];
    energy_final <= stage_final[6];
  end

  // WRITE QUEUE
  // The queue is a ring whose pointer steps on every data clock edge, so the entry under the
  // pointer holds the result of DEPTH edges ago. It is read, and overwritten at the next edge.
  // Each entry has a gate of its own and loads once in DEPTH edges.
  logic [3:0]             queue_pointer;
  logic [DEPTH-1:0][31:0] queue_data;
  logic [DEPTH-1:0][8:0]  queue_addr;
  logic [DEPTH-1:0]       queue_field;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n)
      queue_pointer <= 4'd0;
    else if (queue_pointer == 4'(DEPTH - 1))
      queue_pointer <= 4'd0;
    else
      queue_pointer <= queue_pointer + 4'd1;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue_entry
    logic entry_clk;

    csd_clock_gate u_gate (
      .clk       (clk),
      .enable    (data_enable & (queue_pointer == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_data[e]  <= result;
      queue_addr[e]  <= {stage_code[5], stage_symbol[5]};
      queue_field[e] <= stage_field[5];
    end
  end

  // WRITE PORTS
  for (genvar f = 0; f < FIELDS; f++) begin : g_write
    logic write_here;

    assign write_here = queue_valid[DEPTH] & (queue_field[queue_pointer] == 1'(f));
    assign b_en[f]    = write_here | fetch_run;
    assign b_write[f] = write_here;
    assign b_addr[f]  = write_here ? queue_addr[queue_pointer] : {pivot_code, fetch_word_b};
    assign b_wdata[f] = queue_data[queue_pointer];
  end

endmodule
