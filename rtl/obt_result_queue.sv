// Result queue that reserves a place for every node before it starts.
module obt_result_queue
  import obt_pkg::*;
#(
  parameter int Depth = 4   // places, the output register included, at most 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        has_space,

  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [7:0]  in_hit,
  input  logic [23:0] in_order,
  input  logic [31:0] in_dist,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [2:0]  res_slot,
  output logic [7:0]  res_hit,
  output logic [23:0] res_order,
  output logic [31:0] res_dist
);

  localparam int Stored = Depth - 1;
  localparam int PointerBits = Stored > 4 ? 3 : Stored > 2 ? 2 : 1;
  localparam int CountBits = Depth > 7 ? 4 : 3;
  localparam int EntryBits = 3 + 8 + OrderBits + 32;

  logic [EntryBits-1:0]   entry_q [Stored];
  logic [EntryBits-1:0]   in_entry;
  logic [EntryBits-1:0]   stored_head;
  logic [EntryBits-1:0]   out_q;
  logic                   out_valid_q;
  logic [PointerBits-1:0] write_pointer_q;
  logic [PointerBits-1:0] read_pointer_q;
  logic [CountBits-1:0]   stored_q;
  logic [CountBits-1:0]   reserved_q;
  logic                   stored_empty;
  logic                   leave;
  logic                   out_free;
  logic                   out_load;
  logic                   push;
  logic                   pop;

  assign in_entry = {in_slot, in_hit, in_order, in_dist};

  // HANDSHAKE
  // The ports are driven by the output register alone, because the result
  // budget leaves no time for logic after the flops.
  assign leave = out_valid_q && res_ready;
  assign out_free = !out_valid_q || res_ready;
  assign stored_empty = stored_q == '0;
  assign pop = out_free && !stored_empty;
  assign push = in_valid && !(out_free && stored_empty);
  assign out_load = out_free && (in_valid || !stored_empty);

  // OUTPUT REGISTER
  // Held by an enable rather than a clock gate, so it launches on the early
  // ungated clock like the other flops at the ports.
  always_ff @(posedge clk) begin
    if (out_load)
      out_q <= stored_empty ? in_entry : stored_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (out_free)
      out_valid_q <= in_valid || !stored_empty;
  end

  assign res_valid = out_valid_q;
  assign {res_slot, res_hit, res_order, res_dist} = out_q;

  // STORAGE
  for (genvar index = 0; index < Stored; index++) begin : g_entry
    logic                 write_enable;
    logic                 entry_clk;
    logic [EntryBits-1:0] data_q;

    assign write_enable = push && write_pointer_q == index;

    obt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= in_entry;
    end

    assign entry_q[index] = data_q;
  end

  assign stored_head = entry_q[read_pointer_q];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q == PointerBits'(Stored - 1) ? '0 : write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q == PointerBits'(Stored - 1) ? '0 : read_pointer_q + 1'b1;
      if (push && !pop)
        stored_q <= stored_q + 1'b1;
      else if (pop && !push)
        stored_q <= stored_q - 1'b1;
    end
  end

  // RESERVATION
  // A place is held from the start of a node until its result leaves the tile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved_q <= '0;
    else if (reserve && !leave)
      reserved_q <= reserved_q + 1'b1;
    else if (leave && !reserve)
      reserved_q <= reserved_q - 1'b1;
  end

  assign has_space = reserved_q < CountBits'(Depth);

  // CHECK ENABLE
  logic checks_armed;

  obt_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // CHECKS
  overflow_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !push || stored_q < CountBits'(Stored));
  reserve_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !reserve || has_space);

endmodule
