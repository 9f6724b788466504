// Write queue of the lane as a ring against release 1.1's shift register, at the lane's outputs.
module lane_queue_miter #(
  parameter int FIELDS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sweep_valid,
  input  logic [3:0]             sweep_code,
  input  logic [4:0]             sweep_symbol,
  input  logic                   sweep_field,
  input  logic                   sweep_update,
  input  logic                   sweep_final,
  input  logic                   fetch_start,
  input  logic [3:0]             pivot_code,
  input  logic [35:0]            coef,
  input  logic [FIELDS-1:0][31:0] a_rdata,
  input  logic [FIELDS-1:0][31:0] b_rdata
);

  localparam int DEPTH = 13;

  // SHARED REGISTERS
  // Every register outside the write queue, which both lanes declare alike. They start equal.
  logic [4095:0] release_state;
  logic [4095:0] ring_state;

  assign release_state = 4096'({u_release.fetch_run, u_release.fetch_step, u_release.fetch_a_pipe,
                                u_release.fetch_b_pipe, u_release.fetch_word_a_pipe, u_release.fetch_word_b_pipe,
                                u_release.pivot, u_release.stage_valid, u_release.stage_first,
                                u_release.stage_last, u_release.stage_update, u_release.stage_final,
                                u_release.stage_code, u_release.stage_symbol, u_release.stage_field,
                                u_release.queue_valid, u_release.word_select, u_release.pivot_word,
                                u_release.coef_held, u_release.prod_rr, u_release.prod_ii, u_release.prod_ri,
                                u_release.prod_ir, u_release.sample3, u_release.round_re, u_release.round_im,
                                u_release.sample4, u_release.result, u_release.square_re, u_release.square_im,
                                u_release.energy, u_release.energy_valid, u_release.energy_code,
                                u_release.energy_final});
  assign ring_state    = 4096'({u_ring.fetch_run, u_ring.fetch_step, u_ring.fetch_a_pipe,
                                u_ring.fetch_b_pipe, u_ring.fetch_word_a_pipe, u_ring.fetch_word_b_pipe,
                                u_ring.pivot, u_ring.stage_valid, u_ring.stage_first,
                                u_ring.stage_last, u_ring.stage_update, u_ring.stage_final,
                                u_ring.stage_code, u_ring.stage_symbol, u_ring.stage_field,
                                u_ring.queue_valid, u_ring.word_select, u_ring.pivot_word,
                                u_ring.coef_held, u_ring.prod_rr, u_ring.prod_ii, u_ring.prod_ri,
                                u_ring.prod_ir, u_ring.sample3, u_ring.round_re, u_ring.round_im,
                                u_ring.sample4, u_ring.result, u_ring.square_re, u_ring.square_im,
                                u_ring.energy, u_ring.energy_valid, u_ring.energy_code,
                                u_ring.energy_final});

  lane_queue_environment u_environment (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .release_state (release_state),
    .ring_state    (ring_state)
  );

  always_comb
    assert (ring_state == release_state);

  // BOTH LANES
  logic [FIELDS-1:0]       release_a_en;
  logic [FIELDS-1:0][8:0]  release_a_addr;
  logic [FIELDS-1:0]       release_b_en;
  logic [FIELDS-1:0]       release_b_write;
  logic [FIELDS-1:0][8:0]  release_b_addr;
  logic [FIELDS-1:0][31:0] release_b_wdata;
  logic [36:0]             release_energy;
  logic                    release_energy_valid;
  logic [3:0]              release_energy_code;
  logic                    release_energy_final;
  logic [FIELDS-1:0]       ring_a_en;
  logic [FIELDS-1:0][8:0]  ring_a_addr;
  logic [FIELDS-1:0]       ring_b_en;
  logic [FIELDS-1:0]       ring_b_write;
  logic [FIELDS-1:0][8:0]  ring_b_addr;
  logic [FIELDS-1:0][31:0] ring_b_wdata;
  logic [36:0]             ring_energy;
  logic                    ring_energy_valid;
  logic [3:0]              ring_energy_code;
  logic                    ring_energy_final;

  csd_lane_release #(
    .FIELDS (FIELDS)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_code   (sweep_code),
    .sweep_symbol (sweep_symbol),
    .sweep_field  (sweep_field),
    .sweep_update (sweep_update),
    .sweep_final  (sweep_final),
    .fetch_start  (fetch_start),
    .pivot_code   (pivot_code),
    .coef         (coef),
    .a_en         (release_a_en),
    .a_addr       (release_a_addr),
    .a_rdata      (a_rdata),
    .b_en         (release_b_en),
    .b_write      (release_b_write),
    .b_addr       (release_b_addr),
    .b_wdata      (release_b_wdata),
    .b_rdata      (b_rdata),
    .energy       (release_energy),
    .energy_valid (release_energy_valid),
    .energy_code  (release_energy_code),
    .energy_final (release_energy_final)
  );

  csd_lane #(
    .FIELDS (FIELDS)
  ) u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep_code   (sweep_code),
    .sweep_symbol (sweep_symbol),
    .sweep_field  (sweep_field),
    .sweep_update (sweep_update),
    .sweep_final  (sweep_final),
    .fetch_start  (fetch_start),
    .pivot_code   (pivot_code),
    .coef         (coef),
    .a_en         (ring_a_en),
    .a_addr       (ring_a_addr),
    .a_rdata      (a_rdata),
    .b_en         (ring_b_en),
    .b_write      (ring_b_write),
    .b_addr       (ring_b_addr),
    .b_wdata      (ring_b_wdata),
    .b_rdata      (b_rdata),
    .energy       (ring_energy),
    .energy_valid (ring_energy_valid),
    .energy_code  (ring_energy_code),
    .energy_final (ring_energy_final)
  );

  // DATA CLOCK EDGES SINCE RESET
  // Saturates at DEPTH, when every entry of the ring has been written since reset.
  logic [3:0] turn_count;

  always_ff @(posedge u_release.data_clk or negedge rst_n) begin
    if (!rst_n)
      turn_count <= 4'd0;
    else if (turn_count != 4'(DEPTH))
      turn_count <= turn_count + 4'd1;
  end

  // OUTPUTS
  // Write data may differ only before the ring's first turn after reset, when the queue is empty.
  always_comb begin
    assert (ring_a_en == release_a_en);
    assert (ring_a_addr == release_a_addr);
    assert (ring_b_en == release_b_en);
    assert (ring_b_write == release_b_write);
    assert (ring_b_addr == release_b_addr);
    assert (ring_energy == release_energy);
    assert (ring_energy_valid == release_energy_valid);
    assert (ring_energy_code == release_energy_code);
    assert (ring_energy_final == release_energy_final);
    if ((|release_b_write) || turn_count == 4'(DEPTH))
      assert (ring_b_wdata == release_b_wdata);
  end

  // INVARIANT
  // Shift stage k holds what the ring holds k entries behind its pointer, for every stage that
  // is valid or has been written since reset.
  always_comb
    assert (u_ring.queue_pointer < 4'(DEPTH));

  for (genvar k = 1; k <= DEPTH; k++) begin : g_stage
    logic [4:0] behind;
    logic [3:0] entry;

    assign behind = 5'(u_ring.queue_pointer) + 5'(DEPTH - k);
    assign entry  = (behind >= 5'(DEPTH)) ? 4'(behind - 5'(DEPTH)) : 4'(behind);

    always_comb begin
      if (u_release.queue_valid[k] || turn_count >= 4'(k)) begin
        assert (u_ring.queue_data[entry] == u_release.queue_data[k]);
        assert (u_ring.queue_addr[entry] == u_release.queue_addr[k]);
        assert (u_ring.queue_field[entry] == u_release.queue_field[k]);
      end
    end
  end

endmodule
