// Node buffer holding one node per ray slot, written from either node port.
module obt_node_buffer
  import obt_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic                take0,
  input  logic [2:0]          node0_slot,
  input  logic [NodeBits-1:0] node0_data,
  input  logic                take1,
  input  logic [2:0]          node1_slot,
  input  logic [NodeBits-1:0] node1_data,

  input  logic [2:0]          front_slot,
  output logic [95:0]         front_origin,
  output logic [71:0]         front_rotation,

  input  logic [2:0]          slab_slot,
  input  logic [2:0]          slab_child,
  output logic [47:0]         slab_child_box,
  output logic [23:0]         slab_scale
);

  logic [NodeBits-1:0]  write_data;
  logic [NodeBits-1:0]  entry_q [SlotsPerTile];
  logic [ChildBits-1:0] entry_child [SlotsPerTile][Children];
  logic [ChildBits-1:0] slot_child [Children];

  assign write_data = take1 ? node1_data : node0_data;

  // ENTRIES
  for (genvar slot = 0; slot < SlotsPerTile; slot++) begin : g_entry
    logic                write_enable;
    logic                entry_clk;
    logic [NodeBits-1:0] data_q;

    assign write_enable = (take0 && node0_slot == slot) || (take1 && node1_slot == slot);

    obt_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
    end

    assign entry_q[slot] = data_q;

    for (genvar child = 0; child < Children; child++) begin : g_child
      assign entry_child[slot][child] = entry_q[slot][NodeChildLsb + ChildBits * child +: ChildBits];
    end
  end

  // FRONT READ
  assign front_origin = entry_q[front_slot][NodeOriginLsb +: 96];
  assign front_rotation = entry_q[front_slot][NodeRotationLsb +: 72];

  // SLAB READ
  assign slot_child = entry_child[slab_slot];
  assign slab_child_box = slot_child[slab_child];
  assign slab_scale = entry_q[slab_slot][NodeScaleLsb +: 24];

endmodule
