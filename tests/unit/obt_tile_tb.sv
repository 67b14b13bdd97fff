module obt_tile_tb;
  import obt_model_pkg::*;

  localparam int Slots = 6;
  localparam int Latency = 15 + obt_pkg::FrontCycles;   // 23 with the 8-cycle front end
  localparam int NodeInterval = 8;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n;
  logic         take0;
  logic [2:0]   node0_slot;
  logic [575:0] node0_data;
  logic         take1;
  logic [2:0]   node1_slot;
  logic [575:0] node1_data;
  logic         ray_valid;
  logic [2:0]   ray_slot;
  logic [1:0]   ray_beat;
  logic [63:0]  ray_data;
  logic         ray_done;
  logic [31:0]  cfg_miss;
  logic         cfg_closed;
  logic         cfg_sort;
  logic         slot_done;
  logic [2:0]   slot_done_slot;
  logic         res_valid;
  logic         res_ready;
  logic [2:0]   res_slot;
  logic [7:0]   res_hit;
  logic [23:0]  res_order;
  logic [31:0]  res_dist;
  logic [1:0]   scan_out;

  always #5 clk = ~clk;

  obt_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .take0          (take0),
    .node0_slot     (node0_slot),
    .node0_data     (node0_data),
    .take1          (take1),
    .node1_slot     (node1_slot),
    .node1_data     (node1_data),
    .ray_valid      (ray_valid),
    .ray_slot       (ray_slot),
    .ray_beat       (ray_beat),
    .ray_data       (ray_data),
    .ray_done       (ray_done),
    .cfg_miss       (cfg_miss),
    .cfg_closed     (cfg_closed),
    .cfg_sort       (cfg_sort),
    .slot_done      (slot_done),
    .slot_done_slot (slot_done_slot),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_slot       (res_slot),
    .res_hit        (res_hit),
    .res_order      (res_order),
    .res_dist       (res_dist)
  );

  // SCOREBOARD
  typedef struct packed {
    logic [63:0] result;
    longint      take_cycle;
  } expect_t;

  expect_t      expected [Slots][8];   // per-slot ring of outstanding results
  int           expect_head [Slots];
  int           expect_count [Slots];
  int           take_order [$];
  logic [255:0] rays [Slots];
  logic         busy [Slots];
  longint       release_cycle [Slots];
  longint       slot_done_cycle = -1;
  longint       cycle = 0;
  int           errors = 0;
  int           results = 0;
  int           results_hit = 0;
  int           takes = 0;
  int           ray_loads = 0;
  longint       result_cycles [$];
  bit           check_latency = 1'b0;
  int           latency_seen = -1;
  int           ready_mode = 0;   // 0 always ready, 1 random, 2 held low
  int           ready_percent = 50;

  // ray bus sequencer
  bit           loading = 1'b0;
  int           load_slot;
  int           load_beat;
  logic [255:0] load_ray;
  longint       ray_done_due = -1;
  bit           ray_pending [Slots];

  // held result for the valid/ready stability check
  bit           result_held = 1'b0;
  logic [66:0]  held_result;
  bit           result_taken = 1'b0;
  logic [66:0]  taken_result;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("ERROR watchdog: the bench did not finish");
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // MONITOR
  // Runs at the falling edge after this cycle's inputs are driven. No tile
  // output depends on an input within the cycle.
  task automatic check_outputs();
    expect_t entry;
    logic [63:0] got;
    int latency;

    if ($isunknown({ray_done, slot_done, res_valid}) || (slot_done && $isunknown(slot_done_slot)) ||
        (res_valid && $isunknown({res_slot, res_hit, res_order, res_dist})))
      fail("unknown value on a tile output");

    if (ray_done !== (ray_done_due == cycle))
      fail($sformatf("ray_done %b, expected %b", ray_done, ray_done_due == cycle));
    if (ray_done) begin
      ray_pending[load_slot] = 1'b0;
      ray_done_due = -1;
    end

    if (slot_done) begin
      if (take_order.size() == 0 || !busy[slot_done_slot])
        fail($sformatf("slot_done for idle slot %0d", slot_done_slot));
      else if (take_order[0] != int'(slot_done_slot))
        fail($sformatf("slot_done for slot %0d, arrival order expects %0d", slot_done_slot, take_order[0]));
      else begin
        void'(take_order.pop_front());
        busy[slot_done_slot] = 1'b0;
        release_cycle[slot_done_slot] = cycle;
        slot_done_cycle = cycle;
      end
    end

    if (result_held && !(res_valid && {res_slot, res_hit, res_order, res_dist} == held_result))
      fail("result changed or dropped while res_ready was low");
    result_held = res_valid && !res_ready;
    held_result = {res_slot, res_hit, res_order, res_dist};

    // The result port keeps the last result while it has no new one.
    if (!res_valid && result_taken && {res_slot, res_hit, res_order, res_dist} !== taken_result)
      fail("result port changed while res_valid was low");
    if (res_valid && res_ready) begin
      result_taken = 1'b1;
      taken_result = {res_slot, res_hit, res_order, res_dist};
    end

    if (res_valid && res_ready) begin
      if (res_slot > 3'd5 || expect_count[res_slot] == 0) begin
        fail($sformatf("unexpected result for slot %0d", res_slot));
      end else begin
        entry = expected[res_slot][expect_head[res_slot]];
        expect_head[res_slot] = (expect_head[res_slot] + 1) % 8;
        expect_count[res_slot]--;
        got = {res_hit, res_order, res_dist};
        if (got !== entry.result)
          fail($sformatf("slot %0d result %h, model %h", res_slot, got, entry.result));
        latency = int'(cycle - entry.take_cycle - 1);
        if (check_latency) begin
          if (latency != Latency)
            fail($sformatf("latency %0d cycles, expected %0d", latency, Latency));
          if (slot_done_cycle != cycle - 1)
            fail("slot_done not pulsed in the cycle before the uncontended result");
          latency_seen = latency;
        end
        results++;
        if (res_hit != 8'd0)
          results_hit++;
        result_cycles.push_back(cycle);
      end
    end
  endtask

  // CYCLE STEP
  // Inputs change at the falling edge, so the design samples them at the next
  // rising edge without a race against the bench.
  task automatic tick();
    @(negedge clk);
    cycle++;
    take0 = 1'b0;
    take1 = 1'b0;
    node0_data = {18{$urandom()}};
    node1_data = {18{$urandom()}};
    node0_slot = 3'($urandom());
    node1_slot = 3'($urandom());
    ray_valid = 1'b0;
    ray_data = {$urandom(), $urandom()};
    ray_slot = 3'($urandom());
    ray_beat = 2'($urandom());
    if (loading) begin
      ray_valid = 1'b1;
      ray_slot = 3'(load_slot);
      ray_beat = 2'(load_beat);
      ray_data = load_ray[64 * load_beat +: 64];
      if (load_beat == 3) begin
        loading = 1'b0;
        ray_done_due = cycle + 1;
        rays[load_slot] = load_ray;
      end
      load_beat++;
    end
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = ($urandom_range(99) < ready_percent);
      default: res_ready = 1'b0;
    endcase
    if (rst_n)
      check_outputs();
  endtask

  // STIMULUS
  function automatic logic [31:0] random_float(int low_exp, int high_exp);
    int exponent;
    exponent = $urandom_range(high_exp - low_exp) + low_exp;
    return {1'($urandom()), 8'(exponent + 127), 23'($urandom())};
  endfunction

  function automatic logic [255:0] make_ray();
    logic [255:0] ray;
    ray = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    if ($urandom_range(9) == 0)
      return ray;
    for (int axis = 0; axis < 3; axis++) begin
      ray[32 * axis +: 32] = random_float(-8, 2);
      ray[96 + 32 * axis +: 32] = random_float(-2, 1);
      ray[96 + 32 * axis + 31] = ($urandom_range(7) == 0);
    end
    if ($urandom_range(7) == 0)
      ray[96 + 32 * $urandom_range(2) +: 32] = 32'd0;
    ray[223:192] = ($urandom_range(3) == 0) ? random_float(-4, 2) & 32'h7FFF_FFFF : 32'd0;
    ray[255:224] = ($urandom_range(3) == 0) ? random_float(0, 10) & 32'h7FFF_FFFF : 32'h7F80_0000;
    return ray;
  endfunction

  function automatic logic [575:0] make_node();
    logic [575:0] node;
    logic [7:0] low;
    logic [7:0] span;
    node = {18{$urandom()}};
    if ($urandom_range(9) == 0)
      return node;
    for (int axis = 0; axis < 3; axis++)
      node[32 * axis +: 32] = random_float(-8, 1);
    for (int entry = 0; entry < 9; entry++) begin
      if ($urandom_range(1) == 0)
        node[96 + 8 * entry +: 8] = (entry % 4 == 0) ? 8'sd127 : 8'sd0;
      else
        node[96 + 8 * entry +: 8] = 8'($urandom());
    end
    for (int axis = 0; axis < 3; axis++)
      node[168 + 8 * axis +: 8] = 8'($signed(-$urandom_range(6)));
    for (int child = 0; child < 8; child++) begin
      for (int axis = 0; axis < 3; axis++) begin
        low = 8'($urandom_range(40));
        span = 8'($urandom_range(200));
        if ($urandom_range(15) == 0)
          span = 8'hFF;
        node[192 + 48 * child + 8 * axis +: 8] = low;
        node[192 + 48 * child + 24 + 8 * axis +: 8] = (span == 8'hFF) ? 8'd0 : 8'(low + span);
        if (span == 8'hFF && low == 8'd0)
          node[192 + 48 * child + 8 * axis +: 8] = 8'd1;
      end
    end
    return node;
  endfunction

  function automatic bit slot_free(int slot);
    return !busy[slot] && release_cycle[slot] < cycle && !ray_pending[slot] &&
           !(loading && load_slot == slot);
  endfunction

  task automatic take_node(int port, int slot);
    logic [575:0] node;
    expect_t entry;
    node = make_node();
    if (port == 0) begin
      take0 = 1'b1;
      node0_slot = 3'(slot);
      node0_data = node;
    end else begin
      take1 = 1'b1;
      node1_slot = 3'(slot);
      node1_data = node;
    end
    entry.result = obt_model_test(node, rays[slot], cfg_closed, cfg_sort, cfg_miss);
    entry.take_cycle = cycle;
    expected[slot][(expect_head[slot] + expect_count[slot]) % 8] = entry;
    expect_count[slot]++;
    take_order.push_back(slot);
    busy[slot] = 1'b1;
    takes++;
  endtask

  task automatic start_ray_load(int slot);
    loading = 1'b1;
    load_slot = slot;
    load_beat = 0;
    load_ray = make_ray();
    ray_pending[slot] = 1'b1;
    ray_loads++;
  endtask

  function automatic int pending_results();
    int count;
    count = 0;
    for (int slot = 0; slot < Slots; slot++)
      count += expect_count[slot];
    return count;
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((pending_results() != 0 || loading || ray_done_due >= 0) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit)
      fail("tile did not drain");
  endtask

  // Takes a free slot on a random port in most cycles, with the occasional ray reload.
  task automatic random_traffic(int cycles, int take_percent, int load_percent);
    int slot;
    int free [$];
    for (int step = 0; step < cycles; step++) begin
      tick();
      free.delete();
      for (int index = 0; index < Slots; index++)
        if (slot_free(index))
          free.push_back(index);
      if (free.size() == 0)
        continue;
      slot = free[$urandom_range(free.size() - 1)];
      if (!loading && ray_done_due < 0 && $urandom_range(99) < load_percent)
        start_ray_load(slot);
      else if ($urandom_range(99) < take_percent)
        take_node(int'($urandom_range(1)), slot);
    end
  endtask

  // SEQUENCE
  initial begin
    int interval;
    int steady;

    rst_n = 1'b0;
    take0 = 1'b0;
    take1 = 1'b0;
    ray_valid = 1'b0;
    res_ready = 1'b1;
    cfg_miss = 32'h7F80_0000;
    cfg_closed = 1'b1;
    cfg_sort = 1'b1;
    for (int slot = 0; slot < Slots; slot++) begin
      busy[slot] = 1'b0;
      release_cycle[slot] = -1;
      expect_head[slot] = 0;
      expect_count[slot] = 0;
      ray_pending[slot] = 1'b0;
    end
    repeat (4)
      tick();
    rst_n = 1'b1;
    tick();

    // ray loads, back to back
    for (int slot = 0; slot < Slots; slot++) begin
      start_ray_load(slot);
      repeat (4)
        tick();
    end
    wait_idle(20);

    // uncontended latency on every slot and both ports
    check_latency = 1'b1;
    for (int port = 0; port < 2; port++) begin
      for (int slot = 0; slot < Slots; slot++) begin
        take_node(port, slot);
        wait_idle(60);
        if (latency_seen != Latency)
          fail($sformatf("no uncontended result for port %0d slot %0d", port, slot));
        latency_seen = -1;
      end
    end
    check_latency = 1'b0;
    $display("latency %0d cycles from intake to result, front end %0d cycles", Latency, obt_pkg::FrontCycles);

    // node rate with all six slots busy
    result_cycles.delete();
    random_traffic(1200, 100, 0);
    steady = 0;
    for (int index = 20; index < result_cycles.size(); index++) begin
      interval = int'(result_cycles[index] - result_cycles[index - 1]);
      if (interval != NodeInterval)
        fail($sformatf("result interval %0d cycles with all slots busy", interval));
      steady++;
    end
    if (steady < 100)
      fail($sformatf("only %0d results in the rate window", steady));
    $display("rate: %0d results %0d cycles apart", steady, NodeInterval);
    wait_idle(100);

    // backpressure: random ready, then held low and released
    ready_mode = 1;
    ready_percent = 30;
    random_traffic(1500, 80, 3);
    ready_mode = 2;
    random_traffic(400, 100, 0);
    ready_mode = 1;
    ready_percent = 10;
    random_traffic(800, 100, 2);
    ready_mode = 0;
    wait_idle(400);

    // configuration changes while idle
    cfg_miss = 32'h4120_0000;
    cfg_closed = 1'b0;
    cfg_sort = 1'b0;
    tick();
    tick();
    random_traffic(1500, 60, 5);
    wait_idle(400);
    cfg_sort = 1'b1;
    cfg_closed = 1'b0;
    cfg_miss = 32'hFF80_0000;
    tick();
    tick();
    ready_mode = 1;
    ready_percent = 60;
    random_traffic(1500, 70, 5);
    ready_mode = 0;
    wait_idle(400);

    if (pending_results() != 0 || take_order.size() != 0)
      fail("results or slot releases missing at the end");
    $display("takes %0d, results %0d (%0d with hits), ray loads %0d, errors %0d",
             takes, results, results_hit, ray_loads, errors);
    if (takes != results || results_hit == 0)
      fail("result count or hit coverage");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "tile bench failed");
    end
    $finish;
  end

endmodule
