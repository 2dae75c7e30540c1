// One copy of a cancel register
module cuesta_iq_cancel_copy #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] cancel_next,
  output logic [WIDTH-1:0] cancel_mask
);

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_mask <= '0;
    end else begin
      cancel_mask <= cancel_next;
    end
  end

endmodule
