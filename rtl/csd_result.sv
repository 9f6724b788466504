// Result formatter that sends the ten-beat record of a finished burst.
module csd_result (
  input  logic         clk,
  input  logic         rst_n,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         result_start,
  input  logic [15:0]  result_mask,
  input  logic [7:0]   result_burst,
  input  logic [4:0]   result_sector,
  input  logic [31:0]  result_noise,
  input  logic [63:0]  result_order,
  input  logic [511:0] result_stats,
  output logic         result_done
);

  localparam logic [3:0] LAST_BEAT = 4'd9;

  logic        handshake;
  logic [3:0]  beat;                    // beat now on the port
  logic [63:0] first_data;
  logic [63:0] next_data;

  assign handshake = res_valid & res_ready;
  assign result_done = handshake & res_last;

  // RECORD BEATS
  assign first_data = {result_noise, 3'b000, result_sector, result_burst, result_mask};

  always_comb begin
    case (beat)
      4'd0:    next_data = result_order;
      4'd1:    next_data = result_stats[63:0];
      4'd2:    next_data = result_stats[127:64];
      4'd3:    next_data = result_stats[191:128];
      4'd4:    next_data = result_stats[255:192];
      4'd5:    next_data = result_stats[319:256];
      4'd6:    next_data = result_stats[383:320];
      4'd7:    next_data = result_stats[447:384];
      default: next_data = result_stats[511:448];
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 64'd0;
      beat <= 4'd0;
    end else if (result_start) begin
      res_valid <= 1'b1;
      res_last <= 1'b0;
      res_data <= first_data;
      beat <= 4'd0;
    end else if (handshake) begin
      if (res_last) begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end else begin
        res_data <= next_data;
        res_last <= (beat == LAST_BEAT - 4'd1);
        beat <= beat + 4'd1;
      end
    end
  end

endmodule
