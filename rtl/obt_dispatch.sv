// Dispatcher that sends the skid heads to their tiles and keeps the busy bit of every ray slot.
module obt_dispatch #(
  parameter int TILES = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // PORT 0 ENTRIES
  input  logic               head0_valid,
  input  logic               head0_mark,
  input  logic [6:0]         entry0_tag [2],     // head first
  input  logic [1:0]         head0_older,
  input  logic               head0_reserved,
  input  logic [TILES-1:0]   head0_tile,
  input  logic [(TILES+3)/4-1:0] head0_group,  // registered with the head
  input  logic [5:0]         head0_slot,
  input  logic [575:0]       head0_data,
  output logic               pop0,

  // PORT 1 ENTRIES
  input  logic               head1_valid,
  input  logic               head1_mark,
  input  logic [6:0]         entry1_tag [2],     // head first
  input  logic [1:0]         head1_older,
  input  logic               head1_reserved,
  input  logic [TILES-1:0]   head1_tile,
  input  logic [(TILES+3)/4-1:0] head1_group,  // registered with the head
  input  logic [5:0]         head1_slot,
  input  logic [575:0]       head1_data,
  output logic               pop1,

  // PENDING RAY-PORT PACKET
  input  logic               load_pending,
  input  logic               config_pending,
  input  logic [6:0]         packet_tag,

  // RESPONDERS (index is the result group)
  input  logic [1:0]         responder_ready,
  output logic [1:0]         responder_push,
  output logic [6:0]         responder_tag [2],

  // NODE BUS (one copy per group of four tiles)
  output logic [TILES-1:0]   take0,
  output logic [2:0]         node0_slot [(TILES + 3) / 4],
  output logic [575:0]       node0_data [(TILES + 3) / 4],
  output logic [TILES-1:0]   take1,
  output logic [2:0]         node1_slot [(TILES + 3) / 4],
  output logic [575:0]       node1_data [(TILES + 3) / 4],

  // SLOT STATE
  input  logic [TILES-1:0]   slot_done,
  input  logic [2:0]         slot_done_slot [TILES],
  output logic [127:0]       busy_by_tag,
  output logic               busy_any
);

  localparam int Groups = (TILES + 3) / 4;

  logic [5:0]       busy_q [TILES];
  logic [TILES-1:0] slot_done_q;
  logic [2:0]       slot_done_slot_q [TILES];
  logic [TILES-1:0] take0_q;
  logic [TILES-1:0] take1_q;

  // BUSY VIEW
  always_comb begin
    busy_by_tag = '0;
    for (int t = 0; t < TILES; t++) begin
      busy_by_tag[8*t +: 6] = busy_q[t];
    end
  end

  always_comb begin
    busy_any = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      busy_any = busy_any || (busy_q[t] != 6'b0);
    end
  end

  // HEAD DECODE
  logic [6:0] tag0;
  logic [6:0] tag1;
  logic       reserved0;
  logic       reserved1;

  assign tag0 = entry0_tag[0];
  assign tag1 = entry1_tag[0];
  assign reserved0 = head0_reserved;
  assign reserved1 = head1_reserved;

  // HEAD CHECKS
  logic busy0;
  logic busy1;

  always_comb begin
    busy0 = 1'b0;
    busy1 = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      busy0 = busy0 || (head0_tile[t] && (busy_q[t] & head0_slot) != 6'b0);
      busy1 = busy1 || (head1_tile[t] && (busy_q[t] & head1_slot) != 6'b0);
    end
  end

  logic free0;
  logic free1;
  logic older_same_ray0;
  logic older_same_ray1;
  logic held0;
  logic held1;
  logic ready0;
  logic ready1;

  assign free0 = reserved0 ? responder_ready[tag0[6]] : !busy0;
  assign free1 = reserved1 ? responder_ready[tag1[6]] : !busy1;

  assign older_same_ray0 = (head0_older != 2'd0 && entry1_tag[0] == tag0)
                        || (head0_older == 2'd2 && entry1_tag[1] == tag0);
  assign older_same_ray1 = (head1_older != 2'd0 && entry0_tag[0] == tag1)
                        || (head1_older == 2'd2 && entry0_tag[1] == tag1);

  // A marked node waits for a pending packet, or for a pending load of its own slot.
  assign held0 = head0_mark && (config_pending || (load_pending && packet_tag == tag0));
  assign held1 = head1_mark && (config_pending || (load_pending && packet_tag == tag1));

  assign ready0 = head0_valid && free0 && !older_same_ray0 && !held0;
  assign ready1 = head1_valid && free1 && !older_same_ray1 && !held1;

  // SAME TARGET PAIR
  logic same_target;
  logic head0_first;

  assign same_target = reserved0 ? (reserved1 && tag0[6] == tag1[6])
                                 : (!reserved1 && (head0_tile & head1_tile) != '0);
  assign head0_first = (head0_older == 2'd0);

  assign pop0 = ready0 && !(ready1 && same_target && !head0_first);
  assign pop1 = ready1 && !(ready0 && same_target && head0_first);

  // RESPONDER PUSH
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      responder_push[g] = (pop0 && reserved0 && tag0[6] == 1'(g))
                       || (pop1 && reserved1 && tag1[6] == 1'(g));
      responder_tag[g] = (pop0 && reserved0 && tag0[6] == 1'(g)) ? tag0 : tag1;
    end
  end

  // TAKE BITS
  logic send0;
  logic send1;

  assign send0 = pop0 && !reserved0;
  assign send1 = pop1 && !reserved1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take0_q <= '0;
      take1_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        take0_q[t] <= send0 && head0_tile[t];
        take1_q[t] <= send1 && head1_tile[t];
      end
    end
  end

  assign take0 = take0_q;
  assign take1 = take1_q;

  // COPY ENABLES
  // A copy loads only for a node sent into its own group. Its enable is built from the head and busy bits of
  // its own four tiles rather than as send0 gated by the group, so that it stays as short as the old enable.
  // Both ports' heads can meet in one group only when they name the same tile.
  logic [Groups-1:0] load0;
  logic [Groups-1:0] load1;

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      logic group_busy0;
      logic group_busy1;
      logic group_same;
      logic group_ready0;
      logic group_ready1;

      group_busy0 = 1'b0;
      group_busy1 = 1'b0;
      group_same = 1'b0;
      for (int t = 4 * g; t < 4 * g + 4 && t < TILES; t++) begin
        group_busy0 = group_busy0 || (head0_tile[t] && (busy_q[t] & head0_slot) != 6'b0);
        group_busy1 = group_busy1 || (head1_tile[t] && (busy_q[t] & head1_slot) != 6'b0);
        group_same = group_same || (head0_tile[t] && head1_tile[t]);
      end
      group_same = group_same && !reserved0 && !reserved1;
      group_ready0 = head0_valid && !group_busy0 && !older_same_ray0 && !held0;
      group_ready1 = head1_valid && !group_busy1 && !older_same_ray1 && !held1;
      load0[g] = head0_group[g] && group_ready0 && !(group_ready1 && group_same && !head0_first);
      load1[g] = head1_group[g] && group_ready1 && !(group_ready0 && group_same && head0_first);
    end
  end

  // DISPATCH REGISTERS
  // Every group keeps its own copy, placed beside its four tiles, so the copies must not be merged. A copy
  // that does not load keeps its old value, which its tiles do not take.
  for (genvar g = 0; g < Groups; g++) begin : g_bus
    logic         bus0_clk;
    logic         bus1_clk;
    logic [2:0]   node0_slot_q;
    logic [575:0] node0_data_q;
    logic [2:0]   node1_slot_q;
    logic [575:0] node1_data_q;

    obt_clock_gate u_bus0_gate (
      .clk         (clk),
      .enable      (load0[g]),
      .test_enable (scan_en),
      .gated_clk   (bus0_clk)
    );

    obt_clock_gate u_bus1_gate (
      .clk         (clk),
      .enable      (load1[g]),
      .test_enable (scan_en),
      .gated_clk   (bus1_clk)
    );

    always_ff @(posedge bus0_clk) begin
      node0_slot_q <= tag0[2:0];
      node0_data_q <= head0_data;
    end

    always_ff @(posedge bus1_clk) begin
      node1_slot_q <= tag1[2:0];
      node1_data_q <= head1_data;
    end

    assign node0_slot[g] = node0_slot_q;
    assign node0_data[g] = node0_data_q;
    assign node1_slot[g] = node1_slot_q;
    assign node1_data[g] = node1_data_q;
  end

  // BUSY BITS
  // slot_done is registered here because it crosses the whole block before it reaches the head checks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done_q <= '0;
    end else begin
      slot_done_q <= slot_done;
    end
    for (int t = 0; t < TILES; t++) begin
      slot_done_slot_q[t] <= slot_done_slot[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        busy_q[t] <= 6'b0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int s = 0; s < 6; s++) begin
          if ((send0 && head0_tile[t] && head0_slot[s]) || (send1 && head1_tile[t] && head1_slot[s])) begin
            busy_q[t][s] <= 1'b1;
          end else if (slot_done_q[t] && slot_done_slot_q[t] == 3'(s)) begin
            busy_q[t][s] <= 1'b0;
          end
        end
      end
    end
  end

  // ASSERTIONS
  logic checks_armed;

  obt_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_check
    no_double_take: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(take0_q[t] && take1_q[t]));
  end

  no_take_busy0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(send0 && busy_by_tag[tag0]));
  no_take_busy1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(send1 && busy_by_tag[tag1]));

  // A copy loads exactly when its port sends a node into one of its tiles.
  logic [Groups-1:0] into_group0;
  logic [Groups-1:0] into_group1;

  always_comb begin
    into_group0 = '0;
    into_group1 = '0;
    for (int t = 0; t < TILES; t++) begin
      into_group0[t / 4] = into_group0[t / 4] || (send0 && head0_tile[t]);
      into_group1[t / 4] = into_group1[t / 4] || (send1 && head1_tile[t]);
    end
  end

  for (genvar g = 0; g < Groups; g++) begin : g_copy_check
    copy_load0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) load0[g] == into_group0[g]);
    copy_load1: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) load1[g] == into_group1[g]);
    copy_loads0: cover property (@(posedge clk) disable iff (rst_n !== 1'b1) load0[g]);
    copy_loads1: cover property (@(posedge clk) disable iff (rst_n !== 1'b1) load1[g]);
    copy_idle0: cover property (@(posedge clk) disable iff (rst_n !== 1'b1) send0 && !load0[g]);
    copy_idle1: cover property (@(posedge clk) disable iff (rst_n !== 1'b1) send1 && !load1[g]);
  end

endmodule
