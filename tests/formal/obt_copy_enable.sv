// Property harness of the node intakes and the dispatcher, wired as in obt_top, from reset.
module obt_copy_enable #(
  parameter int TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         node0_valid,
  input  logic [6:0]   node0_tag,
  input  logic [575:0] node0_data,
  input  logic         node1_valid,
  input  logic [6:0]   node1_tag,
  input  logic [575:0] node1_data,
  input  logic         node_accept_next,
  input  logic         mark_new,
  input  logic         marks_clear,
  input  logic         load_pending,
  input  logic         config_pending,
  input  logic [6:0]   packet_tag,
  input  logic [1:0]   responder_ready,
  input  logic [TILES-1:0] slot_done,
  input  logic [2:0]   slot_done_slot [TILES]
);

  localparam int Groups = (TILES + 3) / 4;

  // INTAKES
  logic             node0_ready;
  logic             node1_ready;
  logic [1:0]       count0;
  logic [1:0]       count1;
  logic             push0;
  logic             push1;
  logic             pop0;
  logic             pop1;
  logic [1:0]       entry0_valid;
  logic [6:0]       entry0_tag [2];
  logic [1:0]       entry0_mark;
  logic [1:0]       head0_older;
  logic             head0_reserved;
  logic [TILES-1:0] head0_tile;
  logic [Groups-1:0] head0_group;
  logic [5:0]       head0_slot;
  logic [575:0]     head0_data;
  logic [1:0]       entry1_valid;
  logic [6:0]       entry1_tag [2];
  logic [1:0]       entry1_mark;
  logic [1:0]       head1_older;
  logic             head1_reserved;
  logic [TILES-1:0] head1_tile;
  logic [Groups-1:0] head1_group;
  logic [5:0]       head1_slot;
  logic [575:0]     head1_data;

  obt_node_intake #(
    .PORT  (0),
    .TILES (TILES)
  ) u_intake0 (
    .clk, .rst_n, .scan_en, .in_valid(node0_valid), .in_ready(node0_ready), .in_tag(node0_tag),
    .in_data(node0_data), .accept_next(node_accept_next), .mark_new, .marks_clear,
    .other_count(count1), .other_push(push1), .other_pop(pop1), .count(count0), .push(push0),
    .entry_valid(entry0_valid), .entry_tag(entry0_tag), .entry_mark(entry0_mark),
    .head_older(head0_older), .head_reserved(head0_reserved), .head_tile(head0_tile),
    .head_group(head0_group), .head_slot(head0_slot), .head_data(head0_data), .pop(pop0)
  );

  obt_node_intake #(
    .PORT  (1),
    .TILES (TILES)
  ) u_intake1 (
    .clk, .rst_n, .scan_en, .in_valid(node1_valid), .in_ready(node1_ready), .in_tag(node1_tag),
    .in_data(node1_data), .accept_next(node_accept_next), .mark_new, .marks_clear,
    .other_count(count0), .other_push(push0), .other_pop(pop0), .count(count1), .push(push1),
    .entry_valid(entry1_valid), .entry_tag(entry1_tag), .entry_mark(entry1_mark),
    .head_older(head1_older), .head_reserved(head1_reserved), .head_tile(head1_tile),
    .head_group(head1_group), .head_slot(head1_slot), .head_data(head1_data), .pop(pop1)
  );

  // DISPATCHER
  logic [1:0]       responder_push;
  logic [6:0]       responder_tag [2];
  logic [TILES-1:0] take0;
  logic [2:0]       bus0_slot [Groups];
  logic [575:0]     bus0_data [Groups];
  logic [TILES-1:0] take1;
  logic [2:0]       bus1_slot [Groups];
  logic [575:0]     bus1_data [Groups];
  logic [127:0]     busy_by_tag;
  logic             busy_any;

  obt_dispatch #(
    .TILES (TILES)
  ) u_dispatch (
    .clk, .rst_n, .scan_en,
    .head0_valid(entry0_valid[0]), .head0_mark(entry0_mark[0]), .entry0_tag, .head0_older,
    .head0_reserved, .head0_tile, .head0_group, .head0_slot, .head0_data, .pop0,
    .head1_valid(entry1_valid[0]), .head1_mark(entry1_mark[0]), .entry1_tag, .head1_older,
    .head1_reserved, .head1_tile, .head1_group, .head1_slot, .head1_data, .pop1,
    .load_pending, .config_pending, .packet_tag, .responder_ready, .responder_push, .responder_tag,
    .take0, .node0_slot(bus0_slot), .node0_data(bus0_data), .take1, .node1_slot(bus1_slot),
    .node1_data(bus1_data), .slot_done, .slot_done_slot, .busy_by_tag, .busy_any
  );

  // RESET
  // The first clock edge resets all three blocks. The checks below are combinational, so they hold
  // in every step of the two-edge model, and start once that edge has passed.
  logic init_q = 1'b1;

  always @(posedge clk) begin
    init_q <= 1'b0;
  end

  always_comb begin
    if (init_q)
      assume (!rst_n);
  end

  // TAG DECODE
  function automatic logic reserved_of(logic [6:0] tag);
    return tag[2:1] == 2'b11 || 32'(tag[6:3]) >= TILES;
  endfunction

  function automatic logic [Groups-1:0] group_of(logic [6:0] tag);
    return reserved_of(tag) ? '0 : Groups'(1) << (tag[6:3] / 4);
  endfunction

  // The entries are loaded behind clock gates and have no reset, so the induction needs the decoded
  // bits of every valid entry tied to its tag. An entry of a tile holds its one-hot tile, slot and
  // group, and a reserved entry names no group.
  function automatic logic entry_agrees(logic [6:0] tag, logic reserved, logic [TILES-1:0] tile,
                                        logic [5:0] slot, logic [Groups-1:0] group);
    if (reserved != reserved_of(tag))
      return 1'b0;
    if (reserved)
      return group == '0;
    return tile == TILES'(1) << tag[6:3] && slot == 6'(1) << tag[2:0] && group == group_of(tag);
  endfunction

  // ENTRY INVARIANTS
  always_comb begin
    if (!init_q) begin
      assert (!u_intake0.spare_valid_q || u_intake0.head_valid_q);
      assert (!u_intake1.spare_valid_q || u_intake1.head_valid_q);
      assert (!u_intake0.head_valid_q
              || entry_agrees(u_intake0.head_tag_q, u_intake0.head_reserved_q, u_intake0.head_tile_q,
                              u_intake0.head_slot_q, u_intake0.head_group_q));
      assert (!u_intake0.spare_valid_q
              || entry_agrees(u_intake0.spare_tag_q, u_intake0.spare_reserved_q, u_intake0.spare_tile_q,
                              u_intake0.spare_slot_q, u_intake0.spare_group_q));
      assert (!u_intake1.head_valid_q
              || entry_agrees(u_intake1.head_tag_q, u_intake1.head_reserved_q, u_intake1.head_tile_q,
                              u_intake1.head_slot_q, u_intake1.head_group_q));
      assert (!u_intake1.spare_valid_q
              || entry_agrees(u_intake1.spare_tag_q, u_intake1.spare_reserved_q, u_intake1.spare_tile_q,
                              u_intake1.spare_slot_q, u_intake1.spare_group_q));
    end
  end

  // The dispatcher checks its take bits at the clock edge only, and the induction may start on steps
  // without one. The same check is made here in every step.
  always_comb begin
    if (!init_q)
      assert ((take0 & take1) == '0);
  end

  // COPY ENABLES
  // A port sends when it pops a head whose tag names a tile. A reserved head goes to a responder.
  logic              send0;
  logic              send1;
  logic [Groups-1:0] into0;
  logic [Groups-1:0] into1;
  logic [Groups-1:0] load0;
  logic [Groups-1:0] load1;

  assign send0 = pop0 && !reserved_of(entry0_tag[0]);
  assign send1 = pop1 && !reserved_of(entry1_tag[0]);
  assign into0 = send0 ? group_of(entry0_tag[0]) : '0;
  assign into1 = send1 ? group_of(entry1_tag[0]) : '0;

  // A copy that loads at an edge out of reset is the one whose tiles see a take bit after it.
  logic [Groups-1:0] load0_q;
  logic [Groups-1:0] load1_q;

  always @(posedge clk) begin
    load0_q <= rst_n ? load0 : '0;
    load1_q <= rst_n ? load1 : '0;
  end

  for (genvar g = 0; g < Groups; g++) begin : g_copy
    assign load0[g] = u_dispatch.g_bus[g].u_bus0_gate.enable;
    assign load1[g] = u_dispatch.g_bus[g].u_bus1_gate.enable;

    always_comb begin
      if (!init_q) begin
        assert (load0[g] == into0[g]);
        assert (load1[g] == into1[g]);
        assert (load0_q[g] == |take0[4 * g +: 4]);
        assert (load1_q[g] == |take1[4 * g +: 4]);
      end
    end

    // Not vacuous: every copy loads, and stays idle while its port sends into another group.
    always_comb begin
      if (!init_q) begin
        cover (load0[g]);
        cover (load1[g]);
        cover (send0 && !load0[g]);
        cover (send1 && !load1[g]);
      end
    end
  end

endmodule
