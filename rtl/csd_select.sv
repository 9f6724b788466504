// Selection controller for burst and pass sequencing, the running maximum and the accept decision.
module csd_select #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        shadow_full,
  input  logic [7:0]  shadow_burst,
  input  logic [4:0]  shadow_sector,
  output logic        swap,
  input  logic [4:0]  cfg_max_codes,

  output logic        thr_read,
  output logic [8:0]  thr_read_addr,
  input  logic [15:0] thr_read_data,

  output logic        sweep_valid,
  output logic [3:0]  sweep_code,
  output logic [4:0]  sweep_symbol,
  output logic        sweep_field,
  output logic        sweep_update,
  output logic        sweep_final,
  output logic        fetch_start,
  output logic [3:0]  pivot_code,

  output logic        corr_init,
  output logic        corr_start,
  output logic [15:0] candidates,
  output logic [4:0]  candidate_count,
  output logic [15:0] threshold,
  output logic [31:0] max_value,
  output logic        last_wins,

  input  logic        e_valid,
  input  logic [31:0] e_value,
  input  logic [3:0]  e_code,
  input  logic        e_final,
  input  logic        test_last,
  input  logic        test_hold,

  output logic        result_start,
  output logic [15:0] result_mask,
  output logic [63:0] result_order,
  output logic [7:0]  result_burst,
  output logic [4:0]  result_sector,
  input  logic        result_done
);

  localparam int FIELDS = 3 - LANES;

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i])
        lowest = 4'(i);
    end
  endfunction

  // BURST STATE
  logic        idle;
  logic [4:0]  max_codes;
  logic [15:0] chosen;
  logic [3:0]  pass;
  logic [5:0]  tail;
  logic        tail_run;
  logic        continuing;

  assign swap       = shadow_full & idle;
  assign candidates = ~chosen;

  // THRESHOLD COPY
  // A read issued in cycle t returns in t + 4, so entry p lands while the step counter reads p + 4.
  logic [4:0]        copy_step;
  logic              copy_run;
  logic [15:0][15:0] thresholds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_run <= 1'b0;
      thr_read <= 1'b0;
    end else if (swap) begin
      copy_run <= 1'b1;
      thr_read <= 1'b1;
    end else if (copy_run) begin
      copy_run <= (copy_step != 5'd19);
      thr_read <= (copy_step < 5'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      copy_step     <= 5'd0;
      thr_read_addr <= {shadow_sector, 4'd0};
    end else if (copy_run) begin
      copy_step     <= copy_step + 5'd1;
      thr_read_addr <= thr_read_addr + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_run && copy_step >= 5'd4)
      thresholds[4'(copy_step - 5'd4)] <= thr_read_data;
    threshold <= thresholds[pass];
  end

  // SWEEP
  logic [3:0] first_code;
  logic [3:0] next_code;
  logic [4:0] left;
  logic       sweep_launch;
  logic       candidate_end;

  assign sweep_launch  = tail_run & (tail == 6'd20) & continuing;
  assign candidate_end = sweep_valid & (sweep_symbol == 5'd21) & (sweep_field == 1'(FIELDS - 1));

  always_ff @(posedge clk) begin
    next_code <= lowest(~chosen & ~((16'd2 << sweep_code) - 16'd1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
    end else if (sweep_launch) begin
      sweep_valid <= 1'b1;
    end else if (candidate_end && left == 5'd1) begin
      sweep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_launch) begin
      sweep_code   <= first_code;
      sweep_symbol <= 5'd0;
      sweep_field  <= 1'b0;
      sweep_update <= (pass != 4'd0);
      sweep_final  <= (candidate_count == 5'd1);
      left         <= candidate_count;
    end else if (sweep_valid) begin
      if (sweep_symbol != 5'd21) begin
        sweep_symbol <= sweep_symbol + 5'd1;
      end else begin
        sweep_symbol <= 5'd0;
        if (FIELDS == 2 && sweep_field == 1'b0) begin
          sweep_field <= 1'b1;
        end else if (left != 5'd1) begin
          sweep_field <= 1'b0;
          sweep_code  <= next_code;
          sweep_final <= (left == 5'd2);
          left        <= left - 5'd1;
        end
      end
    end
  end

  // RUNNING MAXIMUM
  logic [3:0] max_code;
  logic       has_max;
  logic       decide;

  assign decide = tail_run & (tail == 6'd14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_max <= 1'b0;
    end else if (swap || decide) begin
      has_max <= 1'b0;
    end else if (e_valid && !e_final && (!has_max || e_value > max_value)) begin
      has_max <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (e_valid && !e_final && (!has_max || e_value > max_value)) begin
      max_value <= e_value;
      max_code  <= e_code;
    end
    if (e_valid && e_final)
      last_wins <= !has_max || e_value > max_value;
  end

  // OUTCOMES AHEAD OF THE DECISION
  logic [15:0] set_last;
  logic [15:0] set_hold;
  logic [3:0]  first_last;
  logic [3:0]  first_hold;
  logic        room;
  logic        more;

  always_ff @(posedge clk) begin
    if (tail == 6'd13) begin
      set_last   <= chosen | (16'd1 << sweep_code);
      set_hold   <= chosen | (16'd1 << max_code);
      first_last <= lowest(~(chosen | (16'd1 << sweep_code)));
      first_hold <= lowest(~(chosen | (16'd1 << max_code)));
      room       <= (5'(pass) < max_codes);
      more       <= (candidate_count >= 5'd2) & (5'(pass) + 5'd1 < max_codes);
    end
  end

  // ACCEPT DECISION
  logic       accept;
  logic [3:0] winner;

  assign accept = (last_wins ? test_last : test_hold) & room;
  assign winner = last_wins ? sweep_code : max_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen          <= 16'd0;
      pass            <= 4'd0;
      candidate_count <= 5'd16;
      continuing      <= 1'b0;
    end else if (swap) begin
      chosen          <= 16'd0;
      pass            <= 4'd0;
      candidate_count <= 5'd16;
      continuing      <= 1'b1;
    end else if (decide) begin
      continuing <= accept & more;
      if (accept) begin
        chosen          <= last_wins ? set_last : set_hold;
        pass            <= pass + 4'd1;
        candidate_count <= candidate_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      first_code <= 4'd0;
    end else if (decide && accept) begin
      first_code <= last_wins ? first_last : first_hold;
      pivot_code <= winner;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (swap)
        result_order[4*i +: 4] <= 4'd0;
      else if (decide && accept && pass == 4'(i))
        result_order[4*i +: 4] <= winner;
    end
  end

  // SCHEDULE
  // The tail counts the cycles after the last read of a pass. Pass 0 enters it at 18, which puts its first read at T0 + 4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle         <= 1'b1;
      tail         <= 6'd0;
      tail_run     <= 1'b0;
      corr_init    <= 1'b0;
      corr_start   <= 1'b0;
      fetch_start  <= 1'b0;
      result_start <= 1'b0;
    end else begin
      corr_init    <= swap;
      corr_start   <= decide & accept & more;
      fetch_start  <= tail_run & (tail == 6'd17) & continuing;
      result_start <= tail_run & (tail == 6'd46);
      if (swap) begin
        idle     <= 1'b0;
        tail     <= 6'd18;
        tail_run <= 1'b1;
      end else if (candidate_end && left == 5'd1) begin
        tail     <= 6'd1;
        tail_run <= 1'b1;
      end else if (tail_run) begin
        tail     <= tail + 6'd1;
        tail_run <= !((tail == 6'd20 && continuing) || tail == 6'd46);
      end else if (result_done) begin
        idle <= 1'b1;
      end
    end
  end

  // BURST SNAPSHOT
  always_ff @(posedge clk) begin
    if (swap) begin
      result_burst  <= shadow_burst;
      result_sector <= shadow_sector;
      max_codes     <= (cfg_max_codes > 5'd16) ? 5'd16 : cfg_max_codes;
    end
  end

  assign result_mask = chosen;

endmodule
