// Bank fill and update queue

module rmc_service_queue #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W:0]          count;

  assign not_empty = count != '0;
  assign head = slots[read_pointer];

  // store arrivals
  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // hand out the oldest
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
    end
  end

  // check that credits keep the queue from overflowing
  overflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push) || ((count < (POINTER_W + 1)'(DEPTH)) || pop));
  underflow_check: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop) || (not_empty));

endmodule
