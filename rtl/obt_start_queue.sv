// Queue of node buffer entries waiting to start, in arrival order.
module obt_start_queue
  import obt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_slot,
  input  logic       pop,
  output logic       head_valid,
  output logic [2:0] head_slot
);

  // ARRIVAL REGISTER
  // The take is registered before it enters the queue, so the node bus inputs
  // drive one flop each. A new arrival with an empty queue is the head at once.
  logic       arrival_valid_q;
  logic [2:0] arrival_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_valid_q <= 1'b0;
    else
      arrival_valid_q <= push;
  end

  always_ff @(posedge clk) begin
    arrival_slot_q <= push_slot;
  end

  // WAITING ENTRIES
  logic [2:0]              slot_q [SlotsPerTile];
  logic [SlotsPerTile-1:0] valid_q;
  logic [SlotsPerTile-1:0] valid_above;
  logic                    shift;
  logic                    append;

  assign valid_above = {1'b0, valid_q[SlotsPerTile-1:1]};
  assign shift = pop && valid_q[0];
  assign append = arrival_valid_q && !(pop && !valid_q[0]);

  // The oldest entry sits in entry 0, so the intake select comes from a flop.
  for (genvar index = 0; index < SlotsPerTile; index++) begin : g_entry
    logic       shifted_valid;
    logic       below_valid;
    logic       write_here;
    logic [2:0] shifted_slot;

    assign shifted_valid = shift ? valid_above[index] : valid_q[index];

    if (index == 0) begin : g_head
      assign below_valid = 1'b1;
    end else begin : g_body
      assign below_valid = shift ? valid_q[index] : valid_q[index - 1];
    end

    if (index == SlotsPerTile - 1) begin : g_tail
      assign shifted_slot = slot_q[index];
    end else begin : g_inner
      assign shifted_slot = shift ? slot_q[index + 1] : slot_q[index];
    end

    assign write_here = append && !shifted_valid && below_valid;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q[index] <= 1'b0;
      else
        valid_q[index] <= shifted_valid || write_here;
    end

    always_ff @(posedge clk) begin
      slot_q[index] <= write_here ? arrival_slot_q : shifted_slot;
    end
  end

  assign head_valid = valid_q[0] || arrival_valid_q;
  assign head_slot = valid_q[0] ? slot_q[0] : arrival_slot_q;

endmodule
