// March C- controller for the eight payload macros.
// A change of the synchronized start toggle begins a run if the core reset is
// asserted and no run is active, else it only sets refused. The controller issues one
// operation per cycle to the per-pair ports, which return a failure flag per
// macro three cycles later, and it records the first failing macro and address.
module cuesta_iq_bist (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       reset,
  input  logic       core_reset,
  input  logic       start_toggle,

  output logic       start_seen,
  output logic       start_pending,
  output logic       active,

  output logic       op_write,
  output logic       op_read,
  output logic [5:0] op_address,
  output logic       op_value,
  input  logic [7:0] failure,

  output logic       done,
  output logic       fail,
  output logic       refused,
  output logic [2:0] fail_macro,
  output logic [5:0] fail_address
);

  localparam int LAST_ELEMENT = 5;
  localparam int CHECK_DELAY = 3;

  logic       start_synced;
  logic       accept;
  logic [2:0] element;
  logic [5:0] address;
  logic       second_op;
  logic       draining;
  logic [1:0] drain_count;
  logic       issuing;
  logic       descending;
  logic       word_done;
  logic       element_done;
  logic [2:0] next_element;
  logic       next_descending;
  logic       finish;
  logic [CHECK_DELAY-1:0][5:0] address_delay;
  logic [2:0] first_failure;

  // start from ring_clk
  cuesta_iq_sync2 u_start_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (start_toggle),
    .data_out (start_synced)
  );

  assign start_pending = start_synced ^ start_seen;
  assign accept = start_pending & core_reset & !active;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_synced;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      refused <= 1'b0;
    end else if (start_pending) begin
      refused <= !core_reset;
    end
  end

  // March C- sequence
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
  // up r0. Writes of element e store e[0] and reads expect its inverse.
  assign issuing = active & !draining;
  assign descending = element == 3'd3 || element == 3'd4;
  assign word_done = element == 3'd0 || element == 3'(LAST_ELEMENT) || second_op;
  assign element_done = descending ? address == 6'd0 : address == 6'd63;
  assign next_element = element + 3'd1;
  assign next_descending = next_element == 3'd3 || next_element == 3'd4;
  assign finish = draining && drain_count == 2'(CHECK_DELAY - 1);

  assign op_write = issuing & (element == 3'd0 || second_op);
  assign op_read = issuing & element != 3'd0 & !second_op;
  assign op_address = address;
  assign op_value = op_write ? element[0] : !element[0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (accept) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      element <= 3'd0;
      address <= 6'd0;
      second_op <= 1'b0;
    end else if (accept) begin
      element <= 3'd0;
      address <= 6'd0;
      second_op <= 1'b0;
    end else if (issuing && !word_done) begin
      second_op <= 1'b1;
    end else if (issuing && !element_done) begin
      second_op <= 1'b0;
      address <= descending ? address - 6'd1 : address + 6'd1;
    end else if (issuing && element != 3'(LAST_ELEMENT)) begin
      second_op <= 1'b0;
      element <= next_element;
      address <= next_descending ? 6'd63 : 6'd0;
    end
  end

  // wait for the last reads to be compared
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else if (issuing && word_done && element_done && element == 3'(LAST_ELEMENT)) begin
      draining <= 1'b1;
      drain_count <= 2'd0;
    end else if (finish) begin
      draining <= 1'b0;
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  // address of the read whose result arrives now
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      address_delay <= '0;
    end else begin
      address_delay <= {address_delay[CHECK_DELAY-2:0], address};
    end
  end

  // lowest failing macro
  always_comb begin
    first_failure = 3'd0;
    for (int macro = 7; macro >= 0; macro--) begin
      if (failure[macro]) begin
        first_failure = 3'(macro);
      end
    end
  end

  // status
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fail <= 1'b0;
      fail_macro <= 3'd0;
      fail_address <= 6'd0;
    end else if (accept) begin
      fail <= 1'b0;
      fail_macro <= 3'd0;
      fail_address <= 6'd0;
    end else if (active && !fail && failure != 8'd0) begin
      fail <= 1'b1;
      fail_macro <= first_failure;
      fail_address <= address_delay[CHECK_DELAY-1];
    end
  end

endmodule
