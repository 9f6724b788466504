`timescale 1ns/1ps

function automatic string load_probe_parent(string path);
  int cut = path.len();
  for (int i = 0; i < path.len(); i++) begin
    if (path[i] == ".")
      cut = i;
  end
  return path.substr(0, cut - 1);
endfunction

// PROBES
// NAME lists the registers of the group. In an array each [] takes one index, the outer one first.
module load_probe #(
  parameter string UNIT  = "",
  parameter string NAME  = "",
  parameter string GATE  = "",          // clock gate of the registers, if any
  parameter int    COUNT = 1,           // groups, one load bit each
  parameter int    ROW   = 0,           // inner size of a two-index array
  parameter int    FLOPS = 1            // all groups together
) (
  input logic             clock,
  input logic [COUNT-1:0] load,
  input logic [FLOPS-1:0] value
);

  localparam realtime START = 45000.0;
  localparam realtime STOP = 359000.0;
  localparam int WIDTH = FLOPS / COUNT;

  longint           edges = 0;
  longint           loads [COUNT];
  longint           strays [COUNT];     // changes after an edge without load
  logic [COUNT-1:0] held = '0;
  logic [FLOPS-1:0] last;

  initial begin
    for (int k = 0; k < COUNT; k++) begin
      loads[k] = 0;
      strays[k] = 0;
    end
  end

  // The value seen at an edge is the one the previous edge stored.
  always @(posedge clock) begin
    if ($realtime >= START && $realtime < STOP) begin
      edges++;
      for (int k = 0; k < COUNT; k++) begin
        if (load[k])
          loads[k]++;
        if (held[k] && value[k*WIDTH +: WIDTH] != last[k*WIDTH +: WIDTH])
          strays[k]++;
      end
    end
    held = ~load;
    last = value;
  end

  function automatic string fill(string pattern, int index);
    for (int i = 0; i + 1 < pattern.len(); i++) begin
      if (pattern[i] == "[" && pattern[i+1] == "]")
        return {pattern.substr(0, i), $sformatf("%0d", index), pattern.substr(i + 1, pattern.len() - 1)};
    end
    return pattern;
  endfunction

  function automatic string indexed(string pattern, int k);
    return (ROW > 0) ? fill(fill(pattern, k / ROW), k % ROW) : fill(pattern, k);
  endfunction

  // %m inside the final block would name its unnamed block, so the scope is taken here.
  string scope;

  initial scope = $sformatf("%m");

  final begin
    string path;

    path = load_probe_parent(scope);
    for (int k = 0; k < COUNT; k++) begin
      $display("LOAD %s %s:%s %0d %0d %0d", UNIT, path, indexed(NAME, k), WIDTH, loads[k], edges);
      if (strays[k] != 0)
        $display("HELD %s %s:%s %0d", UNIT, path, indexed(NAME, k), strays[k]);
      if (GATE != "")
        $display("GATED %s:%s %s.%s", path, indexed(NAME, k), path, indexed(GATE, k));
    end
  end

endmodule

// Counts the enable at each clk edge beside the pulses of the gated clock, which checks that the
// enable seen at the edge is the one the latch holds.
module load_gate_probe (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  localparam realtime START = 45000.0;
  localparam realtime STOP = 359000.0;

  longint enables = 0;
  longint pulses = 0;

  always @(posedge clk) begin
    if ($realtime >= START && $realtime < STOP && enable)
      enables++;
  end

  always @(posedge gated_clk) begin
    if ($realtime >= START && $realtime < STOP)
      pulses++;
  end

  string scope;

  initial scope = $sformatf("%m");

  final $display("GATE %s %0d %0d", load_probe_parent(scope), enables, pulses);

endmodule

bind csd_clock_gate load_gate_probe u_load_gate (.clk (clk), .enable (enable), .gated_clk (gated_clk));

// MEMORY READ CAPTURE
bind csd_sram_1p512 load_probe #(.UNIT ("csd_sram_1p512"), .NAME ("rdata"), .FLOPS ($bits(rdata)))
  u_load_rdata (.clock (clk), .load (read_q), .value (rdata));

bind csd_sram_2p512 load_probe #(.UNIT ("csd_sram_2p512"), .NAME ("a_rdata"), .FLOPS ($bits(a_rdata)))
  u_load_a_rdata (.clock (clk), .load (a_read_q), .value (a_rdata));

bind csd_sram_2p512 load_probe #(.UNIT ("csd_sram_2p512"), .NAME ("b_rdata"), .FLOPS ($bits(b_rdata)))
  u_load_b_rdata (.clock (clk), .load (b_read_q), .value (b_rdata));

bind csd_sram_2p256 load_probe #(.UNIT ("csd_sram_2p256"), .NAME ("a_rdata"), .FLOPS ($bits(a_rdata)))
  u_load_a_rdata (.clock (clk), .load (a_read_q), .value (a_rdata));

bind csd_sram_2p256 load_probe #(.UNIT ("csd_sram_2p256"), .NAME ("b_rdata"), .FLOPS ($bits(b_rdata)))
  u_load_b_rdata (.clock (clk), .load (b_read_q), .value (b_rdata));

// LOADER
bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("mf_header"), .FLOPS ($bits(mf_header)))
  u_load_mf_header (.clock (clk), .load (mf_take & ~mf_discard & (mf_last | mf_at_end | mf_header)),
                    .value (mf_header));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("mf_discard"), .FLOPS ($bits(mf_discard)))
  u_load_mf_discard (.clock (clk), .load (mf_take & (mf_discard | (~mf_last & mf_at_end))), .value (mf_discard));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("mf_code"), .FLOPS ($bits(mf_code)))
  u_load_mf_code (.clock (clk),
                  .load (mf_take & ~mf_discard & ~mf_last & ~mf_at_end & (mf_header | (mf_symbol == LAST_SYMBOL))),
                  .value (mf_code));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("mf_symbol"), .FLOPS ($bits(mf_symbol)))
  u_load_mf_symbol (.clock (clk), .load (mf_take & ~mf_discard & ~mf_last & ~mf_at_end), .value (mf_symbol));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("mf_burst,mf_sector"), .FLOPS ($bits({mf_burst, mf_sector})))
  u_load_mf_header_fields (.clock (clk), .load (mf_take & ~mf_discard & mf_header), .value ({mf_burst, mf_sector}));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("cm_header"), .FLOPS ($bits(cm_header)))
  u_load_cm_header (.clock (clk), .load (cm_take & ~cm_discard & (cm_last | cm_at_end | cm_header)),
                    .value (cm_header));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("cm_discard"), .FLOPS ($bits(cm_discard)))
  u_load_cm_discard (.clock (clk), .load (cm_take & (cm_discard | (~cm_last & cm_at_end))), .value (cm_discard));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("cm_beat"), .FLOPS ($bits(cm_beat)))
  u_load_cm_beat (.clock (clk), .load (cm_take & ~cm_discard & ~cm_last & ~cm_at_end), .value (cm_beat));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("cm_burst"), .FLOPS ($bits(cm_burst)))
  u_load_cm_burst (.clock (clk), .load (cm_take & ~cm_discard & cm_header), .value (cm_burst));

bind csd_loader load_probe #(.UNIT ("csd_loader"), .NAME ("shadow_full"), .FLOPS ($bits(shadow_full)))
  u_load_shadow_full (.clock (clk), .load (swap | (pair_check & pair_match)), .value (shadow_full));

bind csd_loader load_probe #(
  .UNIT ("csd_loader"), .NAME ("res_address,sh_res0_wdata,sh_res1_wdata"), .GATE ("u_mf_gate"),
  .FLOPS ($bits({res_address, sh_res0_wdata, sh_res1_wdata}))
) u_load_mf_data (.clock (clk), .load (mf_take), .value ({res_address, sh_res0_wdata, sh_res1_wdata}));

bind csd_loader load_probe #(
  .UNIT ("csd_loader"), .NAME ("cm_write_beat,sh_cm_wdata_a,sh_cm_wdata_b"), .GATE ("u_cm_gate"),
  .FLOPS ($bits({cm_write_beat, sh_cm_wdata_a, sh_cm_wdata_b}))
) u_load_cm_data (.clock (clk), .load (cm_take), .value ({cm_write_beat, sh_cm_wdata_a, sh_cm_wdata_b}));

// UPDATE LANE
bind csd_lane load_probe #(.UNIT ("csd_lane"), .NAME ("fetch_run,fetch_step"), .FLOPS ($bits({fetch_run, fetch_step})))
  u_load_fetch (.clock (clk), .load (fetch_start | fetch_run), .value ({fetch_run, fetch_step}));

// Word w of either field takes from_a | from_b of its own index.
bind csd_lane load_probe #(
  .UNIT ("csd_lane"), .NAME ("g_pivot_field[].g_pivot_word[].word"), .GATE ("g_pivot_field[].g_pivot_word[].u_gate"),
  .COUNT (FIELDS * WORDS), .ROW (WORDS), .FLOPS ($bits(pivot))
) u_load_pivot (
  .clock (clk),
  .load  ({FIELDS{(WORDS'(fetch_a_pipe[1]) << fetch_word_a_pipe[1]) | (WORDS'(fetch_b_pipe[1]) << fetch_word_b_pipe[1])}}),
  .value (pivot)
);

bind csd_lane load_probe #(
  .UNIT ("csd_lane"), .GATE ("u_data_gate"),
  .NAME ("pivot_word,prod_rr,prod_ii,prod_ri,prod_ir,sample3,round_re,round_im,sample4,result,square_re,square_im,queue_data,queue_addr,queue_field"),
  .FLOPS ($bits({pivot_word, prod_rr, prod_ii, prod_ri, prod_ir, sample3, round_re, round_im, sample4, result,
                 square_re, square_im, queue_data, queue_addr, queue_field}))
) u_load_data (
  .clock (clk),
  .load  (sweep_valid | (|stage_valid) | (|queue_valid)),
  .value ({pivot_word, prod_rr, prod_ii, prod_ri, prod_ir, sample3, round_re, round_im, sample4, result,
           square_re, square_im, queue_data, queue_addr, queue_field})
);

bind csd_lane load_probe #(.UNIT ("csd_lane"), .NAME ("coef_held"), .FLOPS ($bits(coef_held)))
  u_load_coef_held (.clock (clk), .load ((sweep_valid | (|stage_valid) | (|queue_valid)) & stage_valid[1] & stage_first[1]),
                    .value (coef_held));

bind csd_lane load_probe #(.UNIT ("csd_lane"), .NAME ("energy"), .FLOPS ($bits(energy)))
  u_load_energy (.clock (clk), .load ((sweep_valid | (|stage_valid) | (|queue_valid)) & stage_valid[6]), .value (energy));

// CORRELATION UNIT
bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("step"), .FLOPS ($bits(step)))
  u_load_step (
    .clock (clk),
    .load  ((step == IDLE) ? (init | start) :
            (step == DIAGONAL) ? (counter == 4'd15) :
            (step == COLUMN || step == ROW_ENTRY) ? (column_next == 16'd0) :
            (step == ROW_HEAD) ? (((member & ~(16'd1 << row_next)) != 16'd0) || ((row_left & ~(16'd1 << row_next)) == 16'd0)) :
            1'b1),
    .value (step)
  );

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("counter"), .FLOPS ($bits(counter)))
  u_load_counter (.clock (clk), .load (step == IDLE || step == DIAGONAL), .value (counter));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("pivot,member"), .FLOPS ($bits({pivot, member})))
  u_load_pivot (.clock (clk), .load (step == IDLE), .value ({pivot, member}));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("column_left"), .FLOPS ($bits(column_left)))
  u_load_column_left (.clock (clk), .load (step == IDLE || step == COLUMN || step == ROW_HEAD || step == ROW_ENTRY),
                      .value (column_left));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("row_left"), .FLOPS ($bits(row_left)))
  u_load_row_left (.clock (clk), .load (step == IDLE || step == ROW_HEAD), .value (row_left));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("row"), .FLOPS ($bits(row)))
  u_load_row (.clock (clk), .load (step == ROW_HEAD), .value (row));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("pivot_mantissa,pivot_length"), .FLOPS ($bits({pivot_mantissa, pivot_length})))
  u_load_pivot_reciprocal (.clock (clk), .load (start), .value ({pivot_mantissa, pivot_length}));

bind csd_corr load_probe #(
  .UNIT ("csd_corr"), .GATE ("u_data_gate"),
  .NAME ("read_word,scaled_re,scaled_im,column_word,coef_code,operand_g,operand_a,operand_column,prod_rr,prod_ii,prod_ir,prod_ri,round_x,round_row,round_column,delta_re,delta_im,update_x,update_row,update_column,b_addr,b_wdata,divide_step,remainder"),
  .FLOPS ($bits({read_word, scaled_re, scaled_im, column_word, coef_code, operand_g, operand_a, operand_column,
                 prod_rr, prod_ii, prod_ir, prod_ri, round_x, round_row, round_column, delta_re, delta_im,
                 update_x, update_row, update_column, b_addr, b_wdata, divide_step, remainder}))
) u_load_data (
  .clock (clk),
  .load  (busy),
  .value ({read_word, scaled_re, scaled_im, column_word, coef_code, operand_g, operand_a, operand_column,
           prod_rr, prod_ii, prod_ir, prod_ri, round_x, round_row, round_column, delta_re, delta_im,
           update_x, update_row, update_column, b_addr, b_wdata, divide_step, remainder})
);

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("row_word"), .FLOPS ($bits(row_word)))
  u_load_row_word (.clock (clk), .load (busy & head_pipe[2]), .value (row_word));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("operand_x,operand_row"), .FLOPS ($bits({operand_x, operand_row})))
  u_load_operand_entry (.clock (clk), .load (busy & (coef_op != OP_COLUMN)), .value ({operand_x, operand_row}));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("divide_code,divisor"), .FLOPS ($bits({divide_code, divisor})))
  u_load_divide_start (.clock (clk), .load (busy & !divide_run), .value ({divide_code, divisor}));

bind csd_corr load_probe #(.UNIT ("csd_corr"), .NAME ("quotient"), .FLOPS ($bits(quotient)))
  u_load_quotient (.clock (clk), .load (busy & divide_run), .value (quotient));

bind csd_corr load_probe #(
  .UNIT ("csd_corr"), .NAME ("g_coefficient[].word"), .GATE ("g_coefficient[].u_gate"), .COUNT (16),
  .FLOPS ($bits(coefficient))
) u_load_coefficient (.clock (clk), .load (coef_write), .value (coefficient));

bind csd_corr load_probe #(
  .UNIT ("csd_corr"), .NAME ("g_schur[].term_word"), .GATE ("g_schur[].u_gate"), .COUNT (16), .FLOPS ($bits(schur))
) u_load_schur (.clock (clk), .load (schur_write), .value (schur));

bind csd_corr load_probe #(
  .UNIT ("csd_corr"), .NAME ("g_mantissa[].word"), .GATE ("g_mantissa[].u_gate"), .COUNT (16),
  .FLOPS ($bits(mantissa))
) u_load_mantissa (.clock (clk), .load (mantissa_write), .value (mantissa));

// STATISTIC UNIT
bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("stat_run,stat_step"), .FLOPS ($bits({stat_run, stat_step})))
  u_load_stat_sequence (.clock (clk), .load ((stage_valid[5] & stage_final[5]) | stat_run), .value ({stat_run, stat_step}));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("e_value,e_code,e_final"), .FLOPS ($bits({e_value, e_code, e_final})))
  u_load_normalized (.clock (clk), .load (op3 == MUL_NORM), .value ({e_value, e_code, e_final}));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("weighted_last"), .FLOPS ($bits(weighted_last)))
  u_load_weighted_last (.clock (clk), .load (stage_valid[4]), .value (weighted_last));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("thr_sum"), .FLOPS ($bits(thr_sum)))
  u_load_thr_sum (.clock (clk), .load (op3 == MUL_THR_PREVIOUS || op3 == MUL_THR_SUM), .value (thr_sum));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("hold_partial"), .FLOPS ($bits(hold_partial)))
  u_load_hold_partial (.clock (clk), .load (op3 == MUL_THR_MAX), .value (hold_partial));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("hold_side"), .FLOPS ($bits(hold_side)))
  u_load_hold_side (.clock (clk), .load (op3 == MUL_THR_SUM), .value (hold_side));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("test_last,test_hold"), .FLOPS ($bits({test_last, test_hold})))
  u_load_test (.clock (clk), .load (op3 == MUL_THR_ENERGY), .value ({test_last, test_hold}));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("sum_earlier"), .FLOPS ($bits(sum_earlier)))
  u_load_sum_earlier (.clock (clk), .load ((stage_valid[5] & stage_final[5]) | (stage_valid[4] & ~stage_final[4])),
                      .value (sum_earlier));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("d_last,q_last,stat_mask"), .FLOPS ($bits({d_last, q_last, stat_mask})))
  u_load_pass_end (.clock (clk), .load (stage_valid[5] & stage_final[5]), .value ({d_last, q_last, stat_mask}));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("divisor,recip_length"), .FLOPS ($bits({divisor, recip_length})))
  u_load_divisor (.clock (clk), .load (stat_run && stat_step == 6'd0), .value ({divisor, recip_length}));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("remainder"), .FLOPS ($bits(remainder)))
  u_load_remainder (.clock (clk), .load (stat_run && stat_step <= 6'd8), .value (remainder));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("quotient"), .FLOPS ($bits(quotient)))
  u_load_quotient (.clock (clk), .load (stat_run && stat_step != 6'd0 && stat_step <= 6'd8), .value (quotient));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("recip_mantissa"), .FLOPS ($bits(recip_mantissa)))
  u_load_recip_mantissa (.clock (clk), .load (stat_run && stat_step == 6'd8), .value (recip_mantissa));

bind csd_stat load_probe #(.UNIT ("csd_stat"), .NAME ("result_noise"), .FLOPS ($bits(result_noise)))
  u_load_result_noise (.clock (clk), .load (op3 == MUL_NOISE), .value (result_noise));

// Entry j takes write_energy | write_stat of its own index.
bind csd_stat load_probe #(
  .UNIT ("csd_stat"), .NAME ("g_energy[].word"), .GATE ("g_energy[].u_gate"), .COUNT (16), .FLOPS ($bits(energies))
) u_load_energies (
  .clock (clk),
  .load  (((op3 == MUL_NORM) ? (16'd1 << tag3) : 16'd0) | ((op3 == MUL_STAT) ? (16'd1 << tag3) & stat_mask : 16'd0)),
  .value (energies)
);

// SELECTION CONTROLLER
bind csd_select load_probe #(
  .UNIT ("csd_select"), .NAME ("copy_run,thr_read,copy_step,thr_read_addr"),
  .FLOPS ($bits({copy_run, thr_read, copy_step, thr_read_addr}))
) u_load_copy (.clock (clk), .load (swap | copy_run), .value ({copy_run, thr_read, copy_step, thr_read_addr}));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("thresholds[]"), .COUNT (16), .FLOPS ($bits(thresholds)))
  u_load_thresholds (.clock (clk), .load ((copy_run && copy_step >= 5'd4) ? (16'd1 << 4'(copy_step - 5'd4)) : 16'd0),
                     .value (thresholds));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("sweep_valid"), .FLOPS ($bits(sweep_valid)))
  u_load_sweep_valid (.clock (clk), .load (sweep_launch | (candidate_end && left == 5'd1)), .value (sweep_valid));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("sweep_symbol"), .FLOPS ($bits(sweep_symbol)))
  u_load_sweep_symbol (.clock (clk), .load (sweep_launch | sweep_valid), .value (sweep_symbol));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("sweep_field"), .FLOPS ($bits(sweep_field)))
  u_load_sweep_field (
    .clock (clk),
    .load  (sweep_launch | (sweep_valid && sweep_symbol == 5'd21 && ((FIELDS == 2 && sweep_field == 1'b0) || left != 5'd1))),
    .value (sweep_field)
  );

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("sweep_code,sweep_final,left"), .FLOPS ($bits({sweep_code, sweep_final, left})))
  u_load_sweep_code (
    .clock (clk),
    .load  (sweep_launch | (sweep_valid && sweep_symbol == 5'd21 && !(FIELDS == 2 && sweep_field == 1'b0) && left != 5'd1)),
    .value ({sweep_code, sweep_final, left})
  );

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("sweep_update"), .FLOPS ($bits(sweep_update)))
  u_load_sweep_update (.clock (clk), .load (sweep_launch), .value (sweep_update));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("has_max"), .FLOPS ($bits(has_max)))
  u_load_has_max (.clock (clk), .load (swap || decide || (e_valid && !e_final && (!has_max || e_value > max_value))),
                  .value (has_max));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("max_value,max_code"), .FLOPS ($bits({max_value, max_code})))
  u_load_max (.clock (clk), .load (e_valid && !e_final && (!has_max || e_value > max_value)), .value ({max_value, max_code}));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("last_wins"), .FLOPS ($bits(last_wins)))
  u_load_last_wins (.clock (clk), .load (e_valid && e_final), .value (last_wins));

bind csd_select load_probe #(
  .UNIT ("csd_select"), .NAME ("set_last,set_hold,first_last,first_hold,room,more"),
  .FLOPS ($bits({set_last, set_hold, first_last, first_hold, room, more}))
) u_load_outcomes (.clock (clk), .load (tail == 6'd13), .value ({set_last, set_hold, first_last, first_hold, room, more}));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("continuing"), .FLOPS ($bits(continuing)))
  u_load_continuing (.clock (clk), .load (swap || decide), .value (continuing));

bind csd_select load_probe #(
  .UNIT ("csd_select"), .NAME ("chosen,pass,candidate_count,first_code"),
  .FLOPS ($bits({chosen, pass, candidate_count, first_code}))
) u_load_accept (.clock (clk), .load (swap || (decide && accept)), .value ({chosen, pass, candidate_count, first_code}));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("pivot_code"), .FLOPS ($bits(pivot_code)))
  u_load_pivot_code (.clock (clk), .load (!swap && decide && accept), .value (pivot_code));

// Nibble i of result_order takes the winner of pass i.
bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("result_order[]"), .COUNT (16), .FLOPS ($bits(result_order)))
  u_load_result_order (.clock (clk), .load ({16{swap}} | ((decide && accept) ? (16'd1 << pass) : 16'd0)),
                       .value (result_order));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("idle"), .FLOPS ($bits(idle)))
  u_load_idle (.clock (clk), .load (swap || (!(candidate_end && left == 5'd1) && !tail_run && result_done)), .value (idle));

bind csd_select load_probe #(.UNIT ("csd_select"), .NAME ("tail,tail_run"), .FLOPS ($bits({tail, tail_run})))
  u_load_tail (.clock (clk), .load (swap || (candidate_end && left == 5'd1) || tail_run), .value ({tail, tail_run}));

bind csd_select load_probe #(
  .UNIT ("csd_select"), .NAME ("result_burst,result_sector,max_codes"),
  .FLOPS ($bits({result_burst, result_sector, max_codes}))
) u_load_snapshot (.clock (clk), .load (swap), .value ({result_burst, result_sector, max_codes}));

// RESULT FORMATTER
bind csd_result load_probe #(.UNIT ("csd_result"), .NAME ("res_data,beat"), .FLOPS ($bits({res_data, beat})))
  u_load_data (.clock (clk), .load (result_start | (handshake & ~res_last)), .value ({res_data, beat}));

bind csd_result load_probe #(.UNIT ("csd_result"), .NAME ("res_last"), .FLOPS ($bits(res_last)))
  u_load_last (.clock (clk), .load (result_start | handshake), .value (res_last));

bind csd_result load_probe #(.UNIT ("csd_result"), .NAME ("res_valid"), .FLOPS ($bits(res_valid)))
  u_load_valid (.clock (clk), .load (result_start | (handshake & res_last)), .value (res_valid));

// REGISTERS, HCLK
bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("ctrl"), .FLOPS ($bits(ctrl)))
  u_load_ctrl (.clock (hclk), .load (ctrl_write), .value (ctrl));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("cfg"), .FLOPS ($bits(cfg)))
  u_load_cfg (.clock (hclk), .load (cfg_write), .value (cfg));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("hreadyout"), .FLOPS ($bits(hreadyout)))
  u_load_hreadyout (.clock (hclk), .load ((hresp && !hreadyout) || !thr_pending || (thr_request && thr_ack_hclk)),
                    .value (hreadyout));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("hresp"), .FLOPS ($bits(hresp)))
  u_load_hresp (.clock (hclk),
                .load (!(hresp && !hreadyout) && (!thr_pending || (!(thr_request && thr_ack_hclk) && !clk_ready))),
                .value (hresp));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("thr_pending"), .FLOPS ($bits(thr_pending)))
  u_load_thr_pending (
    .clock (hclk),
    .load  (!(hresp && !hreadyout) && (thr_pending ? ((thr_request && thr_ack_hclk) || !clk_ready)
                                                   : (transfer && !bad_transfer && thr_select && clk_ready))),
    .value (thr_pending)
  );

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("thr_request"), .FLOPS ($bits(thr_request)))
  u_load_thr_request (.clock (hclk),
                      .load (!(hresp && !hreadyout) && thr_pending && ((thr_request && thr_ack_hclk) || !clk_ready || thr_issue)),
                      .value (thr_request));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("hrdata"), .FLOPS ($bits(hrdata)))
  u_load_hrdata (
    .clock (hclk),
    .load  (!(hresp && !hreadyout) && (thr_pending ? (thr_request && thr_ack_hclk && !thr_next_write)
                                                   : (transfer && !bad_transfer && !thr_select && !hwrite))),
    .value (hrdata)
  );

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("thr_next_address,thr_next_write"), .FLOPS ($bits({thr_next_address, thr_next_write})))
  u_load_thr_next (.clock (hclk), .load (transfer), .value ({thr_next_address, thr_next_write}));

bind csd_regs load_probe #(
  .UNIT ("csd_regs"), .NAME ("thr_held_address,thr_held_write,thr_held_data"),
  .FLOPS ($bits({thr_held_address, thr_held_write, thr_held_data}))
) u_load_thr_held (.clock (hclk), .load (thr_issue), .value ({thr_held_address, thr_held_write, thr_held_data}));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("cfg_request"), .FLOPS ($bits(cfg_request)))
  u_load_cfg_request (.clock (hclk), .load (cfg_send || cfg_ack_hclk), .value (cfg_request));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("cfg_held"), .FLOPS ($bits(cfg_held)))
  u_load_cfg_held (.clock (hclk), .load (cfg_send), .value (cfg_held));

// REGISTERS, CLK
bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("thr_ack"), .FLOPS ($bits(thr_ack)))
  u_load_thr_ack (.clock (clk), .load (!thr_rst_n || (ahb_access & thr_held_write) || read_wait[2] || !thr_request_clk),
                  .value (thr_ack));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("port_address"), .FLOPS ($bits(port_address)))
  u_load_port_address (.clock (clk), .load (engine_request || ahb_access), .value (port_address));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("port_data"), .FLOPS ($bits(port_data)))
  u_load_port_data (.clock (clk), .load (!engine_request && ahb_access), .value (port_data));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("thr_read_hold"), .FLOPS ($bits(thr_read_hold)))
  u_load_thr_read_hold (.clock (clk), .load (read_wait[2]), .value (thr_read_hold));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("event_request"), .FLOPS ($bits(event_request)))
  u_load_event_request (.clock (clk), .load (event_send || (event_request & event_ack_clk)), .value (event_request));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("event_held"), .FLOPS ($bits(event_held)))
  u_load_event_held (.clock (clk), .load (event_send), .value (event_held));

bind csd_regs load_probe #(.UNIT ("csd_regs"), .NAME ("cfg_max_codes"), .FLOPS ($bits(cfg_max_codes)))
  u_load_cfg_max_codes (.clock (clk), .load (cfg_request_clk & ~cfg_ack), .value (cfg_max_codes));
