// Unit bench of the top level with stand-in tiles: ordering rules, reserved tags, reset and a random run.
module obt_top_tb;

  parameter int TILES = 12;

  localparam logic [23:0] Identity = 24'o76543210;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         node_valid [2];
  logic         node_ready [2];
  logic [6:0]   node_tag [2];
  logic [575:0] node_data [2];
  logic         ray_valid;
  logic         ray_ready;
  logic         ray_config;
  logic [6:0]   ray_tag;
  logic [255:0] ray_data;
  logic         res_valid [2];
  logic         res_ready [2];
  logic [6:0]   res_tag [2];
  logic [7:0]   res_hit [2];
  logic [23:0]  res_order [2];
  logic [31:0]  res_dist [2];
  logic [31:0]  scan_out;

  obt_top #(
    .TILES (TILES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .node0_valid (node_valid[0]),
    .node0_ready (node_ready[0]),
    .node0_tag   (node_tag[0]),
    .node0_data  (node_data[0]),
    .node1_valid (node_valid[1]),
    .node1_ready (node_ready[1]),
    .node1_tag   (node_tag[1]),
    .node1_data  (node_data[1]),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_config  (ray_config),
    .ray_tag     (ray_tag),
    .ray_data    (ray_data),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res0_tag    (res_tag[0]),
    .res0_hit    (res_hit[0]),
    .res0_order  (res_order[0]),
    .res0_dist   (res_dist[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res1_tag    (res_tag[1]),
    .res1_hit    (res_hit[1]),
    .res1_order  (res_order[1]),
    .res1_dist   (res_dist[1]),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // REFERENCE STATE
  typedef struct {
    logic [7:0]  hit;
    logic [23:0] order;
    logic [31:0] distance;
    longint      accepted;
  } result_t;

  typedef struct {
    logic [6:0]   tag;
    logic [575:0] data;
  } node_t;

  typedef struct {
    logic         is_config;
    logic [6:0]   tag;
    logic [255:0] data;
  } packet_t;

  logic [255:0] ray_model [128];
  logic [31:0]  miss_model;
  logic         closed_model;
  logic         sort_model;
  result_t      expected [128][$];
  node_t        node_queue [2][$];
  packet_t      ray_queue [$];
  int           ready_percent [2];
  int           errors = 0;
  int           results = 0;
  int           worst_latency = 0;
  longint       last_latency [2];

  function automatic logic reserved(logic [6:0] tag);
    return tag[2:1] == 2'b11 || int'(tag[6:3]) >= TILES;
  endfunction

  function automatic void clear_model();
    for (int t = 0; t < 128; t++) begin
      ray_model[t] = '0;
      expected[t].delete();
    end
    miss_model = 32'h7F80_0000;
    closed_model = 1'b1;
    sort_model = 1'b1;
  endfunction

  function automatic void accept_node(logic [6:0] tag, logic [575:0] data);
    result_t r;
    logic [255:0] ray;
    ray = ray_model[tag];
    r.accepted = cycle;
    if (reserved(tag)) begin
      r.hit = 8'd0;
      r.order = Identity;
      r.distance = miss_model;
    end else begin
      r.hit = data[7:0] ^ ray[7:0] ^ {6'd0, closed_model, sort_model};
      r.order = data[31:8] ^ ray[31:8];
      r.distance = data[63:32] ^ ray[63:32] ^ miss_model;
    end
    expected[tag].push_back(r);
  endfunction

  function automatic void accept_packet(packet_t p);
    if (p.is_config) begin
      miss_model = p.data[31:0];
      closed_model = p.data[32];
      sort_model = p.data[33];
    end else if (!reserved(p.tag)) begin
      ray_model[p.tag] = p.data;
    end
  endfunction

  function automatic int outstanding();
    int n = 0;
    for (int t = 0; t < 128; t++) begin
      n += expected[t].size();
    end
    return n;
  endfunction

  // DRIVERS
  logic hold_nodes = 1'b0;
  logic hold_ray = 1'b0;

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      node_valid[p] <= rst_n && !hold_nodes && node_queue[p].size() > 0;
      node_tag[p] <= node_queue[p].size() > 0 ? node_queue[p][0].tag : 7'd0;
      node_data[p] <= node_queue[p].size() > 0 ? node_queue[p][0].data : '0;
      res_ready[p] <= ($urandom % 100) < ready_percent[p];
    end
    ray_valid <= rst_n && !hold_ray && ray_queue.size() > 0;
    ray_config <= ray_queue.size() > 0 ? ray_queue[0].is_config : 1'b0;
    ray_tag <= ray_queue.size() > 0 ? ray_queue[0].tag : 7'd0;
    ray_data <= ray_queue.size() > 0 ? ray_queue[0].data : '0;
  end

  // MONITOR
  logic rst_seen = 1'b0;
  logic reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_seen) begin
      if (node_ready[0] || node_ready[1] || ray_ready || res_valid[0] || res_valid[1]) begin
        $error("ready or valid high in reset at cycle %0d", cycle);
        errors++;
      end
    end
    rst_seen <= !rst_n;
    if (rst_seen) begin
      reset_done <= 1'b1;
    end
    if (reset_done && $isunknown({node_ready[0], node_ready[1], ray_ready, res_valid[0], res_valid[1]})) begin
      $error("unknown ready or valid at cycle %0d", cycle);
      errors++;
    end

    if (rst_n) begin
      // Nodes count before a ray-port packet of the same cycle, and node0 before node1.
      for (int p = 0; p < 2; p++) begin
        if (node_valid[p] && node_ready[p]) begin
          accept_node(node_tag[p], node_data[p]);
          void'(node_queue[p].pop_front());
        end
      end
      if (ray_valid && ray_ready) begin
        accept_packet(ray_queue[0]);
        void'(ray_queue.pop_front());
      end

      for (int g = 0; g < 2; g++) begin
        if (res_valid[g] && res_ready[g]) begin
          check_result(g);
        end
      end
    end
  end

  function automatic void check_result(int g);
    result_t r;
    int latency;
    if (res_tag[g][6] != 1'(g)) begin
      $error("result for tag %h on port %0d", res_tag[g], g);
      errors++;
    end
    if (expected[res_tag[g]].size() == 0) begin
      $error("unexpected result for tag %h at cycle %0d", res_tag[g], cycle);
      errors++;
      return;
    end
    r = expected[res_tag[g]].pop_front();
    if (r.hit != res_hit[g] || r.order != res_order[g] || r.distance != res_dist[g]) begin
      $error("tag %h: got %h %h %h, expected %h %h %h", res_tag[g], res_hit[g], res_order[g], res_dist[g],
             r.hit, r.order, r.distance);
      errors++;
    end
    latency = int'(cycle - r.accepted);
    last_latency[g] = latency;
    results++;
  endfunction

  // HELPERS
  function automatic logic [575:0] random_node();
    logic [575:0] data;
    for (int w = 0; w < 18; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic logic [255:0] random_ray();
    logic [255:0] data;
    for (int w = 0; w < 8; w++) begin
      data[32 * w +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic void send_node(int p, logic [6:0] tag);
    node_t n;
    n.tag = tag;
    n.data = random_node();
    node_queue[p].push_back(n);
  endfunction

  function automatic void send_load(logic [6:0] tag);
    packet_t k;
    k.is_config = 1'b0;
    k.tag = tag;
    k.data = random_ray();
    ray_queue.push_back(k);
  endfunction

  function automatic void send_config(logic [31:0] miss, logic closed, logic sort);
    packet_t k;
    k.is_config = 1'b1;
    k.tag = 7'($urandom);
    k.data = random_ray();
    k.data[33:0] = {sort, closed, miss};
    ray_queue.push_back(k);
  endfunction

  task automatic drain(string name);
    int waited = 0;
    while (node_queue[0].size() + node_queue[1].size() + ray_queue.size() + outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        $error("%s: no progress, %0d results outstanding", name, outstanding());
        errors++;
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    node_queue[0].delete();
    node_queue[1].delete();
    ray_queue.delete();
    clear_model();
    rst_n = 1'b1;
  endtask

  // Waits for the ports to open and returns the cycles from the rising reset.
  task automatic wait_open(output int cycles);
    cycles = 0;
    while (!(node_ready[0] && node_ready[1] && ray_ready)) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic check(logic condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  function automatic logic [6:0] tag_of(int tile, int slot);
    return 7'(8 * tile + slot);
  endfunction

  // TESTS
  initial begin : main
    int open_cycles;
    int seed;
    logic [6:0] tag;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clear_model();
    ready_percent[0] = 100;
    ready_percent[1] = 100;

    // Reset at the minimum length from power-up.
    reset_block(4);
    wait_open(open_cycles);
    $display("ports open %0d cycles after reset rises", open_cycles);

    // Latency over every tile and both ports, one node at a time.
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < 2; p++) begin
        send_node(p, tag_of(t, p + 1));
        drain("latency");
        worst_latency = last_latency[t / 8] > worst_latency ? int'(last_latency[t / 8]) : worst_latency;
      end
    end
    $display("latency_cycles %0d", worst_latency);
    check(worst_latency == 29, "uncontended latency is not 29");

    // Same-tile pair: node0 goes first, node1 one cycle later.
    send_node(0, tag_of(5, 0));
    send_node(1, tag_of(5, 1));
    @(posedge clk);
    wait (res_valid[0]);
    @(negedge clk);
    check(res_tag[0] == tag_of(5, 0), "same-tile pair: node0 not first");
    drain("same tile");
    check(last_latency[0] == 30, "same-tile pair: younger node not one cycle later");

    // Same ray on both ports in one cycle, and an older node queued behind on port 1.
    send_node(0, tag_of(2, 3));
    send_node(1, tag_of(2, 3));
    send_node(1, tag_of(9 % TILES, 3));
    send_node(1, tag_of(2, 3));
    send_node(0, tag_of(2, 3));
    drain("same ray");

    // Ray loads: older node sees the old ray, a node in the same cycle too, younger nodes the new one.
    send_load(tag_of(4, 2));
    drain("first load");
    send_node(0, tag_of(4, 2));
    send_node(1, tag_of(4, 2));
    send_load(tag_of(4, 2));
    send_node(0, tag_of(4, 2));
    send_node(1, tag_of(4, 2));
    drain("load order");

    // A node and a load of one free ray in one cycle, and a node queued behind a held head.
    send_node(0, tag_of(6, 5));
    send_load(tag_of(6, 5));
    drain("node and load");
    send_node(0, tag_of(7, 0));
    send_node(0, tag_of(7, 0));
    send_node(0, tag_of(6, 4));
    send_load(tag_of(6, 4));
    send_node(1, tag_of(6, 4));
    drain("queued node and load");

    // Reserved ray load is taken and dropped without holding the port.
    send_load(tag_of(3, 6));
    @(posedge clk);
    while (ray_queue.size() > 0) @(posedge clk);
    @(posedge clk);
    check(ray_ready, "reserved load held the ray port");
    drain("reserved load");

    // Configuration: a node in the same cycle sees the old one, the ports close and reopen.
    send_node(0, tag_of(1, 1));
    send_config(32'h3F80_0000, 1'b0, 1'b0);
    send_node(1, tag_of(1, 2));
    @(posedge clk);
    while (ray_queue.size() > 0) @(posedge clk);
    @(negedge clk);
    check(!node_ready[0] && !node_ready[1], "node ports open while a packet waits");
    drain("config");
    send_config(32'h7F80_0000, 1'b1, 1'b1);
    @(posedge clk);
    while (ray_queue.size() > 0) @(posedge clk);
    open_cycles = 0;
    while (!ray_ready) begin
      @(posedge clk);
      open_cycles++;
    end
    check(open_cycles <= 4, "idle packet not applied within 4 cycles");
    drain("config back");

    // A packet waits while the responder still holds answers with the old miss distance.
    ready_percent[0] = 0;
    for (int i = 0; i < 6; i++) begin
      send_node(0, tag_of(i % 4, 6));
    end
    repeat (20) @(posedge clk);
    send_config(32'h4000_0000, 1'b1, 1'b1);
    repeat (20) @(posedge clk);
    check(!ray_ready, "packet applied while the responder was not empty");
    ready_percent[0] = 100;
    drain("config and responder");
    send_config(32'h7F80_0000, 1'b1, 1'b1);
    drain("config back again");

    // Reserved tags fill the responder while the result port is held, then drain.
    ready_percent[0] = 0;
    for (int i = 0; i < 16; i++) begin
      send_node(i % 2, tag_of(i % 4, 6 + i % 2));
    end
    if (TILES < 16) begin
      for (int i = 0; i < 6; i++) begin
        send_node(i % 2, tag_of(TILES + i % (16 - TILES), i % 6));
      end
    end
    repeat (60) @(posedge clk);
    check(node_queue[0].size() + node_queue[1].size() > 0, "responder never held a head");
    ready_percent[0] = 100;
    drain("responder");

    // Reset in mid-traffic drops everything in flight.
    for (int i = 0; i < 40; i++) begin
      send_node(i % 2, tag_of($urandom % TILES, $urandom % 6));
    end
    send_load(tag_of(0, 0));
    repeat (12) @(posedge clk);
    reset_block(4);
    wait_open(open_cycles);
    repeat (60) @(posedge clk);
    check(outstanding() == 0, "results after reset");

    // Random run with back-pressure, loads and packets.
    ready_percent[0] = 70;
    ready_percent[1] = 60;
    for (int i = 0; i < 3000; i++) begin
      int kind;
      kind = $urandom % 100;
      if (kind < 8) begin
        send_load(tag_of($urandom % 16, $urandom % 8));
      end else if (kind < 9) begin
        send_config($urandom, 1'($urandom), 1'($urandom));
      end else begin
        tag = tag_of($urandom % 16, ($urandom % 16 == 0) ? 6 + $urandom % 2 : $urandom % 6);
        if ($urandom % 4 != 0) begin
          tag = tag_of($urandom % 4, $urandom % 2);
        end
        send_node($urandom % 2, tag);
      end
      if ($urandom % 3 == 0) begin
        @(posedge clk);
      end
      while (node_queue[0].size() > 8 || node_queue[1].size() > 8 || ray_queue.size() > 4) begin
        @(posedge clk);
      end
    end
    ready_percent[0] = 100;
    ready_percent[1] = 100;
    drain("random");

    $display("results %0d, errors %0d", results, errors);
    if (errors == 0 && outstanding() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
