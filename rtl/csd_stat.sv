// Statistic unit with the normalized energies, both outcomes of the threshold test, the statistics and the noise.
module csd_stat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [36:0]  energy0,
  input  logic [36:0]  energy1,
  input  logic         energy_valid,
  input  logic [3:0]   energy_code,
  input  logic         energy_final,
  input  logic [15:0]  norm_mantissa,
  input  logic [3:0]   norm_length,

  input  logic [15:0]  threshold,
  input  logic [4:0]   candidate_count,
  input  logic [15:0]  candidates,
  input  logic [31:0]  max_value,
  input  logic         last_wins,

  output logic         e_valid,
  output logic [31:0]  e_value,
  output logic [3:0]   e_code,
  output logic         e_final,
  output logic         test_last,
  output logic         test_hold,

  output logic [511:0] result_stats,
  output logic [31:0]  result_noise
);

  typedef enum logic [2:0] {
    MUL_NONE,
    MUL_NORM,
    MUL_THR_PREVIOUS,
    MUL_THR_ENERGY,
    MUL_THR_SUM,
    MUL_THR_MAX,
    MUL_STAT,
    MUL_NOISE
  } mul_t;

  // K[q] = floor((2^24 + 22 q) / (44 q))
  function automatic logic [18:0] noise_scale(input logic [3:0] q);
    case (q)
      4'd1:    noise_scale = 19'd381300;
      4'd2:    noise_scale = 19'd190650;
      4'd3:    noise_scale = 19'd127100;
      4'd4:    noise_scale = 19'd95325;
      4'd5:    noise_scale = 19'd76260;
      4'd6:    noise_scale = 19'd63550;
      4'd7:    noise_scale = 19'd54471;
      4'd8:    noise_scale = 19'd47663;
      4'd9:    noise_scale = 19'd42367;
      4'd10:   noise_scale = 19'd38130;
      4'd11:   noise_scale = 19'd34664;
      4'd12:   noise_scale = 19'd31775;
      4'd13:   noise_scale = 19'd29331;
      4'd14:   noise_scale = 19'd27236;
      4'd15:   noise_scale = 19'd25420;
      default: noise_scale = 19'd0;
    endcase
  endfunction

  // CANDIDATE STAGES
  // Stage n is n cycles after the lanes report a complete energy.
  logic [6:1] stage_valid;
  logic [6:1] stage_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], energy_valid};
  end

  always_ff @(posedge clk) begin
    stage_final <= {stage_final[5:1], energy_final};
  end

  // PASS STATE
  logic [3:0]  q_last;
  logic [35:0] d_last;
  logic [3:0]  q_pass;
  logic        single;

  always_ff @(posedge clk) begin
    single <= (candidate_count == 5'd1);
    q_pass <= (candidate_count == 5'd1) ? q_last : 4'(candidate_count - 5'd1);
  end

  // STATISTIC SEQUENCE
  // One step to normalize D, eight to divide, then one code a cycle and the noise last.
  logic       stat_run;
  logic [5:0] stat_step;
  logic       stat_read;
  logic       stat_issue;
  logic       noise_issue;
  logic [3:0] read_index;
  logic [3:0] issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_run  <= 1'b0;
      stat_step <= 6'd0;
    end else if (stage_valid[5] & stage_final[5]) begin
      stat_run  <= 1'b1;
      stat_step <= 6'd0;
    end else if (stat_run) begin
      stat_run  <= (stat_step != 6'd26);
      stat_step <= stat_step + 6'd1;
    end
  end

  assign stat_read   = stat_run & (stat_step >= 6'd9) & (stat_step <= 6'd24);
  assign stat_issue  = stat_run & (stat_step >= 6'd10) & (stat_step <= 6'd25);
  assign noise_issue = stat_run & (stat_step == 6'd26);

  always_ff @(posedge clk) begin
    if (!stat_read)
      read_index <= 4'd0;
    else
      read_index <= read_index + 4'd1;
    issue_index <= read_index;
  end

  // MULTIPLIER ISSUE
  logic [35:0] sum_earlier;
  logic [15:0] recip_mantissa;
  logic [5:0]  recip_length;
  logic [31:0] energy_read;
  logic [31:0] post_value;
  mul_t        issue_op;
  logic [36:0] issue_a;
  logic [15:0] issue_b;
  logic [18:0] scale;

  assign scale = noise_scale(q_last);

  always_comb begin
    issue_op = MUL_NONE;
    if (energy_valid)
      issue_op = MUL_NORM;
    else if (stage_valid[1] & stage_final[1] & single)
      issue_op = MUL_THR_PREVIOUS;
    else if (stage_valid[3] & stage_final[3])
      issue_op = MUL_THR_ENERGY;
    else if (stage_valid[5] & ~stage_final[5])
      issue_op = MUL_THR_MAX;
    else if (stage_valid[6] & ~stage_final[6])
      issue_op = MUL_THR_SUM;
    else if (stat_issue)
      issue_op = MUL_STAT;
    else if (noise_issue)
      issue_op = MUL_NOISE;
  end

  always_comb begin
    case (issue_op)
      MUL_THR_PREVIOUS: issue_a = 37'(d_last);
      MUL_THR_ENERGY:   issue_a = 37'(post_value);
      MUL_THR_SUM:      issue_a = 37'(sum_earlier);
      MUL_THR_MAX:      issue_a = 37'(max_value);
      MUL_STAT:         issue_a = 37'(36'(q_last) * 36'(energy_read));
      MUL_NOISE:        issue_a = 37'(d_last);
      default:          issue_a = energy0 + energy1;
    endcase
  end

  always_comb begin
    case (issue_op)
      MUL_NORM:  issue_b = norm_mantissa;
      MUL_STAT:  issue_b = recip_mantissa;
      MUL_NOISE: issue_b = scale[15:0];
      default:   issue_b = threshold;
    endcase
  end

  // MULTIPLIER
  // Two cycles: the halves of B against A, then their sum into the product register. The sum also takes the
  // rounding constant 2^(n-1) of rnd(x, n), and for the noise the high part D * K[q][18:16] * 2^16.
  mul_t        op1;
  mul_t        op2;
  mul_t        op3;
  logic [3:0]  tag1;
  logic [3:0]  tag2;
  logic [3:0]  tag3;
  logic        final1;
  logic        final2;
  logic        final3;
  logic [5:0]  issue_round;
  logic [5:0]  round1;
  logic [5:0]  round2;
  logic [5:0]  round3;
  logic [36:0] operand_a;
  logic [15:0] operand_b;
  logic [44:0] partial_low;
  logic [44:0] partial_high;
  logic [55:0] rounding;
  logic [55:0] noise_part;
  logic [55:0] product;
  logic [38:0] noise_high;

  always_comb begin
    case (issue_op)
      MUL_NORM:  issue_round = 6'(norm_length) + 6'd15;
      MUL_STAT:  issue_round = recip_length + 6'd7;
      MUL_NOISE: issue_round = 6'd16;
      default:   issue_round = 6'd0;
    endcase
  end

  assign rounding   = (round2 == 6'd0) ? 56'd0 : 56'd1 << (round2 - 6'd1);
  assign noise_part = (op2 == MUL_NOISE) ? {1'b0, noise_high, 16'd0} : 56'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op1 <= MUL_NONE;
      op2 <= MUL_NONE;
      op3 <= MUL_NONE;
    end else begin
      op1 <= issue_op;
      op2 <= op1;
      op3 <= op2;
    end
  end

  always_ff @(posedge clk) begin
    tag1         <= (issue_op == MUL_NORM) ? energy_code : issue_index;
    tag2         <= tag1;
    tag3         <= tag2;
    final1       <= energy_final;
    final2       <= final1;
    final3       <= final2;
    round1       <= issue_round;
    round2       <= round1;
    round3       <= round2;
    product      <= 56'(partial_low) + 56'({partial_high, 8'd0}) + rounding + noise_part;
  end

  // The operands load only for an issued operation, and the partial products only when op1
  // holds one. The product is therefore stale whenever op3 is MUL_NONE, and every reader of
  // it or of post_value must act only in cycles in which op3 holds an operation.
  logic operand_clk;
  logic partial_clk;

  csd_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_op != MUL_NONE),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  csd_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (op1 != MUL_NONE),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  always_ff @(posedge partial_clk) begin
    partial_low  <= operand_a * operand_b[7:0];
    partial_high <= operand_a * operand_b[15:8];
  end

  // ROUND AND SATURATE
  // e = sat32u(rnd(E m, 15 + b)), t = sat32u(rnd(q e m_D, 7 + b_D)), nu = sat32u(rnd(D K[q], 16))
  logic [55:0] shifted;

  assign shifted    = product >> round3;
  assign post_value = (shifted[55:32] != 24'd0) ? 32'hffffffff : shifted[31:0];

  // NORMALIZED ENERGY
  logic norm_clk;

  csd_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (op3 == MUL_NORM),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    e_value <= post_value;
    e_code  <= tag3;
    e_final <= final3;
  end

  assign e_valid = stage_valid[4];

  // THRESHOLD SIDE
  // The held-outcome side 256 q e_M + thr e_M - thr S' is ready long before the last candidate.
  logic [35:0] weighted_last;
  logic [51:0] thr_sum;
  logic [53:0] hold_partial;
  logic [53:0] hold_side;
  logic [45:0] weighted_max;
  logic [35:0] d_pass;

  logic weighted_clk;
  logic thr_sum_clk;
  logic hold_partial_clk;
  logic hold_side_clk;

  csd_clock_gate u_weighted_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (weighted_clk)
  );

  csd_clock_gate u_thr_sum_gate (
    .clk       (clk),
    .enable    (op3 == MUL_THR_PREVIOUS || op3 == MUL_THR_SUM),
    .scan_en   (scan_en),
    .gated_clk (thr_sum_clk)
  );

  csd_clock_gate u_hold_partial_gate (
    .clk       (clk),
    .enable    (op3 == MUL_THR_MAX),
    .scan_en   (scan_en),
    .gated_clk (hold_partial_clk)
  );

  csd_clock_gate u_hold_side_gate (
    .clk       (clk),
    .enable    (op3 == MUL_THR_SUM),
    .scan_en   (scan_en),
    .gated_clk (hold_side_clk)
  );

  always_ff @(posedge clk) begin
    weighted_max <= 46'(q_pass) * 46'(max_value);
  end

  always_ff @(posedge weighted_clk) begin
    weighted_last <= 36'(q_pass) * 36'(e_value);
  end

  always_ff @(posedge thr_sum_clk) begin
    thr_sum <= product[51:0];
  end

  always_ff @(posedge hold_partial_clk) begin
    hold_partial <= {weighted_max, 8'd0} + 54'(product[47:0]);
  end

  always_ff @(posedge hold_side_clk) begin
    hold_side <= hold_partial - 54'(product[51:0]);
  end

  assign d_pass = single ? d_last : last_wins ? sum_earlier : sum_earlier + 36'(e_value) - 36'(max_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_last <= 1'b0;
      test_hold <= 1'b0;
    end else if (op3 == MUL_THR_ENERGY) begin
      test_last <= 52'({weighted_last, 8'd0}) > thr_sum;
      test_hold <= $signed(hold_side) > $signed(54'(product[47:0]));
    end
  end

  logic [15:0] stat_mask;

  logic sum_clk;

  csd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    ((stage_valid[5] & stage_final[5]) | (stage_valid[4] & ~stage_final[4])),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n)
      sum_earlier <= 36'd0;
    else if (stage_valid[5] & stage_final[5])
      sum_earlier <= 36'd0;
    else
      sum_earlier <= sum_earlier + 36'(e_value);
  end

  logic pass_clk;

  csd_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (stage_valid[5] & stage_final[5]),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    d_last <= d_pass;
    q_last <= q_pass;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5] & stage_final[5])
      stat_mask <= candidates;
  end

  // RECIPROCAL OF D
  // m = floor((2^30 - 1) / v), two quotient bits a cycle.
  logic [35:0] d_value;
  logic [5:0]  d_length;
  logic [35:0] d_aligned;
  logic [14:0] divisor;
  logic [15:0] remainder;
  logic [13:0] quotient;
  logic [16:0] trial1;
  logic [15:0] step1;
  logic [16:0] trial2;
  logic [15:0] step2;

  assign d_value = (d_last == 36'd0) ? 36'd1 : d_last;

  always_comb begin
    d_length = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (d_value[i])
        d_length = 6'(i + 1);
    end
  end

  assign d_aligned = d_value << (6'd36 - d_length);
  assign trial1    = {remainder, 1'b1} - {2'b00, divisor};
  assign step1     = trial1[16] ? {remainder[14:0], 1'b1} : trial1[15:0];
  assign trial2    = {step1, 1'b1} - {2'b00, divisor};
  assign step2     = trial2[16] ? {step1[14:0], 1'b1} : trial2[15:0];

  logic divisor_clk;
  logic remainder_clk;
  logic quotient_clk;
  logic mantissa_clk;

  csd_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (stat_run && stat_step == 6'd0),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  csd_clock_gate u_remainder_gate (
    .clk       (clk),
    .enable    (stat_run && stat_step <= 6'd8),
    .scan_en   (scan_en),
    .gated_clk (remainder_clk)
  );

  csd_clock_gate u_quotient_gate (
    .clk       (clk),
    .enable    (stat_run && stat_step != 6'd0 && stat_step <= 6'd8),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  csd_clock_gate u_mantissa_gate (
    .clk       (clk),
    .enable    (stat_run && stat_step == 6'd8),
    .scan_en   (scan_en),
    .gated_clk (mantissa_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor      <= d_aligned[35:21];
    recip_length <= d_length;
  end

  always_ff @(posedge remainder_clk) begin
    remainder <= (stat_step == 6'd0) ? 16'h3fff : step2;
  end

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[11:0], ~trial1[16], ~trial2[16]};
  end

  always_ff @(posedge mantissa_clk) begin
    recip_mantissa <= {quotient, ~trial1[16], ~trial2[16]};
  end

  // STATISTIC OPERAND
  // 256 q e m_D is rounded by 15 + b_D, which is q e m_D rounded by 7 + b_D.
  logic [15:0][31:0] energies;

  always_ff @(posedge clk) begin
    energy_read <= energies[read_index];
  end

  // NOISE
  logic noise_clk;

  csd_clock_gate u_noise_gate (
    .clk       (clk),
    .enable    (op3 == MUL_NOISE),
    .scan_en   (scan_en),
    .gated_clk (noise_clk)
  );

  always_ff @(posedge clk) begin
    noise_high <= d_last * scale[18:16];
  end

  always_ff @(posedge noise_clk) begin
    result_noise <= post_value;
  end

  // ENERGY AND STATISTIC FILE
  // An entry holds e_j during a pass and t_j after it. Accepted codes keep the statistic of their pass.
  for (genvar j = 0; j < 16; j++) begin : g_energy
    logic        write_energy;
    logic        write_stat;
    logic        entry_clk;
    logic [31:0] word;

    assign write_energy = (op3 == MUL_NORM) & (tag3 == 4'(j));
    assign write_stat   = (op3 == MUL_STAT) & (tag3 == 4'(j)) & stat_mask[j];

    csd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_energy | write_stat),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= post_value;
    end

    assign energies[j] = word;
  end

  assign result_stats = energies;

endmodule
