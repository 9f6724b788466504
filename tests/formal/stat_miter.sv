// Release 1.1's statistic unit and the current one side by side, with the invariants of the induction.
module stat_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [36:0] energy0,
  input  logic [36:0] energy1,
  input  logic        energy_valid,
  input  logic [3:0]  energy_code,
  input  logic        energy_final,
  input  logic [15:0] norm_mantissa,
  input  logic [3:0]  norm_length,
  input  logic [15:0] threshold,
  input  logic [4:0]  candidate_count,
  input  logic [15:0] candidates,
  input  logic [31:0] max_value,
  input  logic        last_wins,
  input  logic [36:0] gate_operand_a,  // the current unit's operand registers, connected by the proof
  input  logic [15:0] gate_operand_b
);

  logic         gold_e_valid;
  logic [31:0]  gold_e_value;
  logic [3:0]   gold_e_code;
  logic         gold_e_final;
  logic         gold_test_last;
  logic         gold_test_hold;
  logic [511:0] gold_result_stats;
  logic [31:0]  gold_result_noise;
  logic         gate_e_valid;
  logic [31:0]  gate_e_value;
  logic [3:0]   gate_e_code;
  logic         gate_e_final;
  logic         gate_test_last;
  logic         gate_test_hold;
  logic [511:0] gate_result_stats;
  logic [31:0]  gate_result_noise;

  csd_stat_gold u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .e_valid         (gold_e_valid),
    .e_value         (gold_e_value),
    .e_code          (gold_e_code),
    .e_final         (gold_e_final),
    .test_last       (gold_test_last),
    .test_hold       (gold_test_hold),
    .result_stats    (gold_result_stats),
    .result_noise    (gold_result_noise)
  );

  csd_stat u_gate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .e_valid         (gate_e_valid),
    .e_value         (gate_e_value),
    .e_code          (gate_e_code),
    .e_final         (gate_e_final),
    .test_last       (gate_test_last),
    .test_hold       (gate_test_hold),
    .result_stats    (gate_result_stats),
    .result_noise    (gate_result_noise)
  );

  // PORTS
  always_comb begin
    assert (gold_e_valid == gate_e_valid);
    assert (gold_e_value == gate_e_value);
    assert (gold_e_code == gate_e_code);
    assert (gold_e_final == gate_e_final);
    assert (gold_test_last == gate_test_last);
    assert (gold_test_hold == gate_test_hold);
    assert (gold_result_stats == gate_result_stats);
    assert (gold_result_noise == gate_result_noise);
  end

  // EQUAL REGISTERS
  always_comb begin
    assert (u_gold.stage_valid == u_gate.stage_valid);
    assert (u_gold.stage_final == u_gate.stage_final);
    assert (u_gold.single == u_gate.single);
    assert (u_gold.q_pass == u_gate.q_pass);
    assert (u_gold.q_last == u_gate.q_last);
    assert (u_gold.d_last == u_gate.d_last);
    assert (u_gold.stat_mask == u_gate.stat_mask);
    assert (u_gold.stat_run == u_gate.stat_run);
    assert (u_gold.stat_step == u_gate.stat_step);
    assert (u_gold.read_index == u_gate.read_index);
    assert (u_gold.issue_index == u_gate.issue_index);
    assert (u_gold.op1 == u_gate.op1);
    assert (u_gold.op2 == u_gate.op2);
    assert (u_gold.op3 == u_gate.op3);
    assert (u_gold.tag1 == u_gate.tag1);
    assert (u_gold.tag2 == u_gate.tag2);
    assert (u_gold.tag3 == u_gate.tag3);
    assert (u_gold.final1 == u_gate.final1);
    assert (u_gold.final2 == u_gate.final2);
    assert (u_gold.final3 == u_gate.final3);
    assert (u_gold.round1 == u_gate.round1);
    assert (u_gold.round2 == u_gate.round2);
    assert (u_gold.round3 == u_gate.round3);
    assert (u_gold.e_value == u_gate.e_value);
    assert (u_gold.e_code == u_gate.e_code);
    assert (u_gold.e_final == u_gate.e_final);
    assert (u_gold.weighted_max == u_gate.weighted_max);
    assert (u_gold.weighted_last == u_gate.weighted_last);
    assert (u_gold.thr_sum == u_gate.thr_sum);
    assert (u_gold.hold_partial == u_gate.hold_partial);
    assert (u_gold.hold_side == u_gate.hold_side);
    assert (u_gold.test_last == u_gate.test_last);
    assert (u_gold.test_hold == u_gate.test_hold);
    assert (u_gold.sum_earlier == u_gate.sum_earlier);
    assert (u_gold.divisor == u_gate.divisor);
    assert (u_gold.recip_length == u_gate.recip_length);
    assert (u_gold.remainder == u_gate.remainder);
    assert (u_gold.quotient == u_gate.quotient);
    assert (u_gold.recip_mantissa == u_gate.recip_mantissa);
    assert (u_gold.energy_read == u_gate.energy_read);
    assert (u_gold.noise_high == u_gate.noise_high);
    assert (u_gold.result_noise == u_gate.result_noise);
    assert (u_gold.energies == u_gate.energies);
  end

  // HELD OPERANDS
  // The operands, partial products and product agree whenever their stage holds an operation.
  // The threshold test takes its energy from the product, which holds the normalization of
  // the candidate that the stage valid flags carry.
  always_comb begin
    assert (!u_gold.stage_valid[1] || u_gold.op1 == 3'd1);
    assert (!u_gold.stage_valid[2] || u_gold.op2 == 3'd1);
    assert (!u_gold.stage_valid[3] || u_gold.op3 == 3'd1);
    assert (u_gold.op1 == 3'd0 || (u_gold.operand_a == gate_operand_a && u_gold.operand_b == gate_operand_b));
    assert (u_gold.op2 == 3'd0 || (u_gold.partial_low == u_gate.partial_low && u_gold.partial_high == u_gate.partial_high));
    assert (u_gold.op3 == 3'd0 || u_gold.product == u_gate.product);
  end

endmodule
