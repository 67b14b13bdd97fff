// Stimulus, scoreboard and runs of the top-level bench, shared by the bench tops.

module obt_bench
  import obt_bench_pkg::*;
#(
  parameter int TILES = 12
) (
  output logic         clk,
  output logic         rst_n,

  output logic         node0_valid,
  input  logic         node0_ready,
  output logic [6:0]   node0_tag,
  output logic [575:0] node0_data,

  output logic         node1_valid,
  input  logic         node1_ready,
  output logic [6:0]   node1_tag,
  output logic [575:0] node1_data,

  output logic         ray_valid,
  input  logic         ray_ready,
  output logic         ray_config,
  output logic [6:0]   ray_tag,
  output logic [255:0] ray_data,

  input  logic         res0_valid,
  output logic         res0_ready,
  input  logic [6:0]   res0_tag,
  input  logic [7:0]   res0_hit,
  input  logic [23:0]  res0_order,
  input  logic [31:0]  res0_dist,

  input  logic         res1_valid,
  output logic         res1_ready,
  input  logic [6:0]   res1_tag,
  input  logic [7:0]   res1_hit,
  input  logic [23:0]  res1_order,
  input  logic [31:0]  res1_dist,

  output logic         scan_en,
  output logic [31:0]  scan_in,
  input  logic [31:0]  scan_out
);

  // LIMITS
  localparam int LatencyLimit = 38;
  localparam int SustainedMin = 1990 * TILES / 16;   // node tests per 1000 cycles
  localparam int TraversalStep = 12;
  localparam int ReadyLag = 2;          // edges after rst_n falls before readies must be low
  localparam int ReadyQuiet = 2;        // edges after rst_n rises with readies still low
  localparam int ReadyRiseLimit = 32;
  localparam int IdleConfigBound = 4;   // packet acceptance to ray_ready high, block idle
  localparam int BusyConfigBound = 120; // the same under the sustained workload
  localparam int LoadTurnaround = 7;    // edges from a ray load to the next ray-port transfer, at least
  localparam int StallLimit = 2000;
  localparam int DrainLimit = 3000;
  localparam int MaxPrinted = 20;

  typedef enum int {
    GenOff,
    GenDistinct,
    GenPairing,
    GenRandom
  } gen_mode_t;

  // CLOCK
  real period_ns;
  int  period_ps;
  int  high_ps;

  initial begin
    clk = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // BENCH STATE
  string       test_name;
  int          seed;
  int          cycle;
  int          cycle_limit;
  int          errors;
  string       first_error;
  bit          finished;

  logic [31:0]  cfg_miss;
  logic         cfg_closed;
  logic         cfg_sort;
  logic [255:0] ray_table [128];
  bit           ray_known [128];

  expect_t     expect_q [128][$];
  result_t     literal [int];           // fixed answers of directed cases, by node id
  string       label [int];             // where a fixed answer comes from
  int          accept_cycle_of [int];
  int          outstanding;
  int          next_id;

  item_t       node_queue [2][$];
  item_t       node_current [2];
  bit          node_busy [2];
  item_t       ray_queue [$];
  item_t       ray_current;
  bit          ray_busy;

  int          nodes_accepted;
  int          results_checked;
  int          loads_accepted;
  int          packets_accepted;
  int          last_progress;
  int          last_result_tag [2];
  int          last_latency;
  bit          window_on;
  int          window_results;

  int          res_ready_mode;          // 0 high, 1 low, 2 random
  int          res_ready_percent;
  bit          res_hold [2];
  logic [70:0] res_hold_word [2];

  int          reset_low_edges;
  int          release_edges;
  bit          reset_seen;
  bit          valid_in_reset;
  int          release_cycle;

  bit          config_waiting;
  int          config_accept_cycle;
  int          load_accept_cycle;       // last ray load with a valid tag, -1 when none since reset
  int          config_apply_max;
  int          config_bound;
  bit          ready_log_on;
  logic [2:0]  ready_log [int];         // {node0_ready, node1_ready, ray_ready} by edge

  gen_mode_t   gen_mode;
  logic [6:0]  gen_tags [$];
  int          due_cycle [128];
  int          in_flight [128];
  int          gen_node_percent;
  int          gen_reserved_percent;
  int          gen_load_permille;
  int          gen_config_permille;
  int          gen_special_percent;

  // RANDOM NUMBERS
  function automatic logic [31:0] rand32();
    return stimulus::rand32();
  endfunction

  function automatic int rand_range(int low, int high);
    return stimulus::rand_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus::chance(percent);
  endfunction

  function automatic real rand_real(real low, real high);
    return stimulus::rand_real(low, high);
  endfunction

  function automatic logic [255:0] make_ray(bit special);
    return stimulus::make_ray(special);
  endfunction

  function automatic logic [575:0] make_node(logic [255:0] ray, bit special);
    return stimulus::make_node(ray, special);
  endfunction

  // TAG CLASSES
  function automatic bit is_reserved(logic [6:0] tag);
    return tag[2:0] > 3'd5 || int'(tag[6:3]) >= TILES;
  endfunction

  // A reserved tag of result group 1 for the directed cases. Below sixteen tiles it names missing tile
  // TILES + n; at sixteen make_tag would wrap that to tile n of group 0, so it names reserved slot 6 or 7 of
  // tile 8 + n instead.
  function automatic logic [6:0] group1_reserved_tag(int n, int slot);
    if (TILES < 16)
      return make_tag(TILES + n, slot);
    return make_tag(8 + n, 6 + slot % 2);
  endfunction

  function automatic logic [6:0] random_reserved_tag();
    int tile;
    tile = rand_range(0, 15);
    if (tile >= TILES)
      return make_tag(tile, rand_range(0, 7));
    return make_tag(tile, rand_range(6, 7));
  endfunction

  // REPORTING
  function automatic void fail(string message);
    string line;
    line = $sformatf("ERROR test=%s cycle=%0d time=%0t: %s", test_name, cycle, $time, message);
    if (errors == 0)
      first_error = line;
    errors = errors + 1;
    if (errors <= MaxPrinted)
      $display("%s", line);
  endfunction

  function automatic void end_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary test=%s seed=%0d cycles=%0d nodes=%0d results=%0d loads=%0d packets=%0d errors=%0d",
             test_name, seed, cycle, nodes_accepted, results_checked, loads_accepted, packets_accepted,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  function automatic result_t model(logic [575:0] node, logic [255:0] ray, logic closed, logic sort,
                                    logic [31:0] miss);
    return reference::test(node, ray, closed, sort, miss);
  endfunction

  // A fresh node for the tag whose answer differs from the one given, so that order is visible.
  function automatic logic [575:0] fresh_node(logic [6:0] tag, result_t avoid);
    logic [575:0] node;
    for (int tries = 0; tries < 40; tries++) begin
      node = make_node(ray_table[tag], 1'b0);
      if (model(node, ray_table[tag], cfg_closed, cfg_sort, cfg_miss) != avoid)
        return node;
    end
    return node;
  endfunction

  // A new ray for the tag that changes the answer to the given node.
  function automatic logic [255:0] fresh_ray(logic [6:0] tag, logic [575:0] node);
    logic [255:0] ray;
    result_t old_result;
    old_result = model(node, ray_table[tag], cfg_closed, cfg_sort, cfg_miss);
    for (int tries = 0; tries < 40; tries++) begin
      ray = make_ray(1'b0);
      if (model(node, ray, cfg_closed, cfg_sort, cfg_miss) != old_result)
        return ray;
    end
    return ray;
  endfunction

  // An old ray, a new ray differing from it in every beat, and a node whose answer with the new ray changes
  // when any one beat is taken from the old one. The ray bus carries bits 64b+63:64b in beat b.
  function automatic bit beat_case(output logic [255:0] old_ray, output logic [255:0] new_ray,
                                   output logic [575:0] node);
    result_t      answer;
    logic [255:0] mixed;
    bit           found;
    for (int tries = 0; tries < 200; tries++) begin
      new_ray = make_ray(1'b0);
      new_ray[255:192] = {PlusInf, 32'h0};
      old_ray = make_ray(1'b0);
      old_ray[255:192] = {fp32(rand_real(2.0, 12.0)), fp32(rand_real(0.5, 1.5))};
      node = make_node(new_ray, 1'b0);
      answer = model(node, new_ray, cfg_closed, cfg_sort, cfg_miss);
      found = 1'b1;
      for (int beat = 0; beat < 4; beat++) begin
        mixed = new_ray;
        mixed[64 * beat +: 64] = old_ray[64 * beat +: 64];
        if (old_ray[64 * beat +: 64] == new_ray[64 * beat +: 64]
            || model(node, mixed, cfg_closed, cfg_sort, cfg_miss) == answer)
          found = 1'b0;
      end
      if (found)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // STIMULUS QUEUES
  function automatic int push_node(int port, logic [6:0] tag, logic [575:0] data, int at_cycle = 0,
                                   int wait_id = -1, int wait_gap = 1);
    item_t item;
    item.id = next_id;
    item.wait_id = wait_id;
    item.wait_gap = wait_gap;
    item.at_cycle = at_cycle;
    item.config_packet = 1'b0;
    item.tag = tag;
    item.data = data;
    next_id = next_id + 1;
    node_queue[port].push_back(item);
    return item.id;
  endfunction

  function automatic int push_ray(logic [6:0] tag, logic [255:0] data, int at_cycle = 0, int wait_id = -1,
                                  int wait_gap = 1);
    item_t item;
    item.id = next_id;
    item.wait_id = wait_id;
    item.wait_gap = wait_gap;
    item.at_cycle = at_cycle;
    item.config_packet = 1'b0;
    item.tag = tag;
    item.data = {320'h0, data};
    next_id = next_id + 1;
    ray_queue.push_back(item);
    return item.id;
  endfunction

  function automatic int push_config(logic [31:0] miss, logic closed, logic sort, int at_cycle = 0,
                                     int wait_id = -1, int wait_gap = 1);
    item_t item;
    item.id = next_id;
    item.wait_id = wait_id;
    item.wait_gap = wait_gap;
    item.at_cycle = at_cycle;
    item.config_packet = 1'b1;
    item.tag = rand32()[6:0];
    item.data = {320'h0, rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()[31:2], sort,
                 closed, miss};
    next_id = next_id + 1;
    ray_queue.push_back(item);
    return item.id;
  endfunction

  function automatic bit eligible(item_t item);
    if (item.at_cycle > cycle + 1)
      return 1'b0;
    if (item.wait_id >= 0) begin
      if (!accept_cycle_of.exists(item.wait_id))
        return 1'b0;
      if (cycle + 1 < accept_cycle_of[item.wait_id] + item.wait_gap)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit stimulus_pending();
    return node_busy[0] || node_busy[1] || ray_busy || node_queue[0].size() != 0
        || node_queue[1].size() != 0 || ray_queue.size() != 0;
  endfunction

  // SCOREBOARD
  function automatic void clear_scoreboard();
    for (int t = 0; t < 128; t++) begin
      expect_q[t].delete();
      ray_known[t] = 1'b0;
      in_flight[t] = 0;
      due_cycle[t] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      node_queue[p].delete();
      node_busy[p] = 1'b0;
      res_hold[p] = 1'b0;
    end
    ray_queue.delete();
    ray_busy = 1'b0;
    load_accept_cycle = -1;
    outstanding = 0;
    cfg_miss = PlusInf;
    cfg_closed = 1'b1;
    cfg_sort = 1'b1;
    config_waiting = 1'b0;
  endfunction

  function automatic void accept_node(int port, item_t item);
    expect_t entry;
    entry.id = item.id;
    entry.accept_cycle = cycle;
    entry.port = port[0];
    entry.reserved = is_reserved(item.tag);
    entry.unloaded = !entry.reserved && !ray_known[item.tag];
    if (entry.reserved)
      entry.result = {8'h00, Identity, cfg_miss};
    else
      entry.result = model(item.data, ray_table[item.tag], cfg_closed, cfg_sort, cfg_miss);
    expect_q[item.tag].push_back(entry);
    accept_cycle_of[item.id] = cycle;
    outstanding = outstanding + 1;
    nodes_accepted = nodes_accepted + 1;
    last_progress = cycle;
  endfunction

  function automatic void accept_ray(item_t item);
    accept_cycle_of[item.id] = cycle;
    last_progress = cycle;
    if (item.config_packet) begin
      cfg_miss = item.data[31:0];
      cfg_closed = item.data[32];
      cfg_sort = item.data[33];
      config_waiting = 1'b1;
      config_accept_cycle = cycle;
      packets_accepted = packets_accepted + 1;
    end else begin
      if (!is_reserved(item.tag)) begin
        ray_table[item.tag] = item.data[255:0];
        ray_known[item.tag] = 1'b1;
        load_accept_cycle = cycle;
      end
      loads_accepted = loads_accepted + 1;
    end
  endfunction

  function automatic void check_result(int port, logic [6:0] tag, result_t got);
    expect_t entry;
    if (tag[6] != port[0])
      fail($sformatf("res%0d carries tag %s of the other tile group", port, tag_name(tag)));
    if (expect_q[tag].size() == 0) begin
      fail($sformatf("res%0d tag %s: result with no accepted node outstanding (%s)", port, tag_name(tag),
                     result_text(got)));
      return;
    end
    entry = expect_q[tag].pop_front();
    outstanding = outstanding - 1;
    results_checked = results_checked + 1;
    last_progress = cycle;
    last_latency = cycle - entry.accept_cycle;
    if (window_on)
      window_results = window_results + 1;
    if (gen_mode != GenOff && in_flight[tag] > 0) begin
      in_flight[tag] = in_flight[tag] - 1;
      due_cycle[tag] = cycle + TraversalStep;
    end
    if (entry.unloaded) begin
      if ($isunknown(got))
        fail($sformatf("res%0d tag %s: X in the result of an unloaded slot", port, tag_name(tag)));
      return;
    end
    if (got !== entry.result)
      fail($sformatf("res%0d tag %s node %0d (node%0d, accepted cycle %0d): expected %s, got %s", port,
                     tag_name(tag), entry.id, entry.port, entry.accept_cycle, result_text(entry.result),
                     result_text(got)));
    if (literal.exists(entry.id) && got !== literal[entry.id])
      fail($sformatf("res%0d tag %s node %0d: fixed answer %s, got %s (%s)", port, tag_name(tag), entry.id,
                     result_text(literal[entry.id]), result_text(got),
                     label.exists(entry.id) ? label[entry.id] : "directed case"));
  endfunction

  // CLOSED-LOOP AND RANDOM TRAFFIC
  function automatic int pick_due(int avoid_tile);
    int best;
    best = -1;
    foreach (gen_tags[i]) begin
      logic [6:0] tag;
      tag = gen_tags[i];
      if (in_flight[tag] == 0 && due_cycle[tag] <= cycle + 1 && int'(tag[6:3]) != avoid_tile)
        if (best < 0 || due_cycle[tag] < due_cycle[best])
          best = int'(tag);
    end
    return best;
  endfunction

  function automatic int pick_random_due();
    int count;
    int choice;
    count = 0;
    foreach (gen_tags[i])
      if (in_flight[gen_tags[i]] == 0 && due_cycle[gen_tags[i]] <= cycle + 1)
        count = count + 1;
    if (count == 0)
      return -1;
    choice = rand_range(0, count - 1);
    foreach (gen_tags[i])
      if (in_flight[gen_tags[i]] == 0 && due_cycle[gen_tags[i]] <= cycle + 1) begin
        if (choice == 0)
          return int'(gen_tags[i]);
        choice = choice - 1;
      end
    return -1;
  endfunction

  function automatic void generate_traffic();
    int busy_tile [2];
    for (int p = 0; p < 2; p++)
      busy_tile[p] = node_busy[p] ? int'(node_current[p].tag[6:3])
                   : node_queue[p].size() != 0 ? int'(node_queue[p][0].tag[6:3]) : -1;

    for (int p = 0; p < 2; p++) begin
      int tag;
      if (node_busy[p] || node_queue[p].size() != 0)
        continue;
      case (gen_mode)
        GenDistinct, GenPairing: begin
          tag = gen_mode == GenDistinct ? pick_due(busy_tile[1 - p]) : pick_random_due();
          if (tag >= 0) begin
            in_flight[tag] = in_flight[tag] + 1;
            void'(push_node(p, 7'(tag), make_node(ray_table[tag], 1'b0)));
            busy_tile[p] = tag / 8;
          end
        end
        GenRandom: begin
          if (chance(gen_node_percent)) begin
            logic [6:0] pick;
            if (chance(gen_reserved_percent) || gen_tags.size() == 0)
              pick = random_reserved_tag();
            else
              pick = gen_tags[rand_range(0, gen_tags.size() - 1)];
            void'(push_node(p, pick, make_node(ray_table[pick], chance(gen_special_percent))));
          end
        end
        default: ;
      endcase
    end

    if (gen_mode == GenRandom && !ray_busy && ray_queue.size() == 0 && gen_tags.size() != 0) begin
      int draw;
      draw = rand_range(0, 999);
      if (draw < gen_config_permille)
        void'(push_config(random_miss(), rand32()[0], rand32()[0]));
      else if (draw < gen_config_permille + gen_load_permille)
        void'(push_ray(chance(10) ? random_reserved_tag() : gen_tags[rand_range(0, gen_tags.size() - 1)],
                       make_ray(chance(gen_special_percent))));
    end
  endfunction

  function automatic logic [31:0] random_miss();
    case (rand_range(0, 4))
      0: return PlusInf;
      1: return QuietNan | (rand32() & 32'h0000_FFFF);
      2: return MinusInf;
      default: return fp32(rand_real(1.0, 10000.0));
    endcase
  endfunction

  // CYCLE ENGINE
  // Everything is sampled at the rising edge and driven with nonblocking assignments after it; the runs
  // below act on the falling edge, so the two never race.
  always @(posedge clk) begin
    bit any_ready;
    bit drive_ok;
    logic [1:0] ready_draw;

    cycle = cycle + 1;
    any_ready = node0_ready !== 1'b0 || node1_ready !== 1'b0 || ray_ready !== 1'b0;

    // Reset rules
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      reset_low_edges = reset_low_edges + 1;
      if (reset_low_edges == 1)
        clear_scoreboard();
      if (reset_low_edges > ReadyLag && any_ready)
        fail($sformatf("ready high %0d cycles into reset (node0 %b node1 %b ray %b)", reset_low_edges,
                       node0_ready, node1_ready, ray_ready));
      if (reset_low_edges > ReadyLag && (res0_valid !== 1'b0 || res1_valid !== 1'b0))
        fail($sformatf("result valid high %0d cycles into reset", reset_low_edges));
    end else begin
      if (reset_low_edges != 0) begin
        reset_seen = 1'b1;
        release_cycle = cycle;
      end
      reset_low_edges = 0;
      if (release_edges < 1000)
        release_edges = release_edges + 1;
      if (reset_seen && release_edges <= ReadyQuiet && any_ready)
        fail($sformatf("ready high %0d cycles after reset release (node0 %b node1 %b ray %b)",
                       release_edges, node0_ready, node1_ready, ray_ready));
    end

    if (reset_seen && rst_n === 1'b1) begin
      // Unknown outputs
      if ($isunknown({node0_ready, node1_ready, ray_ready, res0_valid, res1_valid, scan_out}))
        fail($sformatf("X or Z on a control output: node0_ready %b node1_ready %b ray_ready %b res0_valid %b res1_valid %b",
                       node0_ready, node1_ready, ray_ready, res0_valid, res1_valid));
      if (res0_valid === 1'b1 && $isunknown({res0_tag, res0_hit, res0_order, res0_dist}))
        fail("X or Z on res0 with valid high");
      if (res1_valid === 1'b1 && $isunknown({res1_tag, res1_hit, res1_order, res1_dist}))
        fail("X or Z on res1 with valid high");

      // Result held while stalled
      if (res_hold[0] && (res0_valid !== 1'b1 || {res0_tag, res0_hit, res0_order, res0_dist} !== res_hold_word[0]))
        fail("res0 dropped or changed a result while res0_ready was low");
      if (res_hold[1] && (res1_valid !== 1'b1 || {res1_tag, res1_hit, res1_order, res1_dist} !== res_hold_word[1]))
        fail("res1 dropped or changed a result while res1_ready was low");
      res_hold[0] = res0_valid === 1'b1 && res0_ready !== 1'b1;
      res_hold[1] = res1_valid === 1'b1 && res1_ready !== 1'b1;
      res_hold_word[0] = {res0_tag, res0_hit, res0_order, res0_dist};
      res_hold_word[1] = {res1_tag, res1_hit, res1_order, res1_dist};

      // Ray-port turnaround after a load
      // The four beats leave from the bus register after the load is taken, the tile raises ray_done
      // from a flop once beat 3 is written, and only then may the west register empty and ray_ready rise.
      if (ray_ready === 1'b1 && load_accept_cycle >= 0 && cycle - load_accept_cycle < LoadTurnaround)
        fail($sformatf("ray_ready high %0d cycles after the load of cycle %0d, before the tile can have confirmed it (at least %0d)",
                       cycle - load_accept_cycle, load_accept_cycle, LoadTurnaround));

      if (ready_log_on)
        ready_log[cycle] = {node0_ready, node1_ready, ray_ready};

      // Transfers, node0 before node1 before the ray port
      if (node_busy[0] && node0_ready === 1'b1) begin
        accept_node(0, node_current[0]);
        node_busy[0] = 1'b0;
      end
      if (node_busy[1] && node1_ready === 1'b1) begin
        accept_node(1, node_current[1]);
        node_busy[1] = 1'b0;
      end
      if (config_waiting && ray_ready === 1'b1) begin
        config_waiting = 1'b0;
        if (cycle - config_accept_cycle > config_apply_max)
          config_apply_max = cycle - config_accept_cycle;
        if (config_bound > 0 && cycle - config_accept_cycle > config_bound)
          fail($sformatf("configuration packet of cycle %0d applied after %0d cycles, bound %0d",
                         config_accept_cycle, cycle - config_accept_cycle, config_bound));
      end
      if (ray_busy && ray_ready === 1'b1) begin
        accept_ray(ray_current);
        ray_busy = 1'b0;
      end
      if (config_waiting && cycle > config_accept_cycle + 1 && (node0_ready === 1'b1 || node1_ready === 1'b1))
        fail($sformatf("node ready high while the packet of cycle %0d waits", config_accept_cycle));

      // Results
      if (res0_valid === 1'b1 && res0_ready === 1'b1)
        check_result(0, res0_tag, {res0_hit, res0_order, res0_dist});
      if (res1_valid === 1'b1 && res1_ready === 1'b1)
        check_result(1, res1_tag, {res1_hit, res1_order, res1_dist});
    end

    // Watchdogs
    if (!finished && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      end_bench();
    end
    if (!finished && (outstanding != 0 || stimulus_pending()) && cycle - last_progress > StallLimit
        && rst_n === 1'b1) begin
      fail($sformatf("no transfer for %0d cycles with %0d results outstanding", StallLimit, outstanding));
      end_bench();
    end

    // Next stimulus
    drive_ok = (reset_seen && rst_n === 1'b1) || valid_in_reset;
    if (drive_ok && gen_mode != GenOff)
      generate_traffic();
    for (int p = 0; p < 2; p++)
      if (drive_ok && !node_busy[p] && node_queue[p].size() != 0 && eligible(node_queue[p][0])) begin
        node_current[p] = node_queue[p].pop_front();
        node_busy[p] = 1'b1;
      end
    if (drive_ok && !ray_busy && ray_queue.size() != 0 && eligible(ray_queue[0])) begin
      ray_current = ray_queue.pop_front();
      ray_busy = 1'b1;
    end

    // Idle ports carry noise so that nothing is taken from a bus without valid
    node0_valid <= node_busy[0];
    node0_tag <= node_busy[0] ? node_current[0].tag : rand32()[6:0];
    node0_data <= node_busy[0] ? node_current[0].data : {node_current[0].data[575:32], rand32()};
    node1_valid <= node_busy[1];
    node1_tag <= node_busy[1] ? node_current[1].tag : rand32()[6:0];
    node1_data <= node_busy[1] ? node_current[1].data : {node_current[1].data[575:32], rand32()};
    ray_valid <= ray_busy;
    ray_config <= ray_busy ? ray_current.config_packet : rand32()[0];
    ray_tag <= ray_busy ? ray_current.tag : rand32()[6:0];
    ray_data <= ray_busy ? ray_current.data[255:0] : {ray_current.data[255:32], rand32()};

    case (res_ready_mode)
      0: ready_draw = 2'b11;
      1: ready_draw = 2'b00;
      default: ready_draw = {chance(res_ready_percent), chance(res_ready_percent)};
    endcase
    res0_ready <= ready_draw[0];
    res1_ready <= ready_draw[1];
  end

  // RUN HELPERS
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(int limit = ReadyRiseLimit);
    int waited;
    waited = 0;
    while (!(node0_ready === 1'b1 && node1_ready === 1'b1 && ray_ready === 1'b1)) begin
      if (waited >= limit) begin
        fail($sformatf("ports not ready %0d cycles after reset", limit));
        end_bench();
      end
      tick();
      waited = waited + 1;
    end
  endtask

  task automatic apply_reset(int length, bit wait_for_ready = 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    if (wait_for_ready)
      wait_ready();
  endtask

  task automatic wait_accepted(int id, int limit = StallLimit);
    int waited;
    waited = 0;
    while (!accept_cycle_of.exists(id) && waited < limit) begin
      tick();
      waited = waited + 1;
    end
    if (!accept_cycle_of.exists(id))
      fail($sformatf("item %0d not accepted within %0d cycles", id, limit));
  endtask

  task automatic wait_idle(int limit = DrainLimit);
    int quiet;
    quiet = 0;
    while ((outstanding != 0 || stimulus_pending() || ray_ready !== 1'b1) && quiet < limit) begin
      tick();
      quiet = cycle - last_progress;
    end
    if (outstanding != 0 || stimulus_pending()) begin
      int shown;
      shown = 0;
      fail($sformatf("%0d results missing after %0d cycles without a transfer", outstanding, limit));
      for (int t = 0; t < 128; t++)
        if (expect_q[t].size() != 0 && shown < 8) begin
          fail($sformatf("missing: tag %s node %0d accepted cycle %0d on node%0d, expected %s",
                         tag_name(7'(t)), expect_q[t][0].id, expect_q[t][0].accept_cycle,
                         expect_q[t][0].port, result_text(expect_q[t][0].result)));
          shown = shown + 1;
        end
      end_bench();
    end
    tick(2);
  endtask

  task automatic finish_run();
    gen_mode = GenOff;
    res_ready_mode = 0;
    wait_idle();
    end_bench();
  endtask

  function automatic void all_tags();
    gen_tags.delete();
    for (int slot = 0; slot < 6; slot++)
      for (int tile = 0; tile < TILES; tile++)
        gen_tags.push_back(make_tag(tile, slot));
  endfunction

  task automatic load_rays(bit special = 1'b0);
    foreach (gen_tags[i])
      void'(push_ray(gen_tags[i], make_ray(special && chance(gen_special_percent))));
    wait_idle();
  endtask

  task automatic check_gap(string what, int first_id, int second_id, int gap);
    if (!accept_cycle_of.exists(first_id) || !accept_cycle_of.exists(second_id))
      fail($sformatf("%s: not accepted", what));
    else if (accept_cycle_of[second_id] - accept_cycle_of[first_id] != gap)
      fail($sformatf("%s: accepted %0d cycles apart, the case needs %0d (cycles %0d and %0d)", what,
                     accept_cycle_of[second_id] - accept_cycle_of[first_id], gap,
                     accept_cycle_of[first_id], accept_cycle_of[second_id]));
  endtask

  // The bench cannot see the configuration registers, so it reads the apply edge of an idle packet from the
  // ports. The ready flops rise at the edge that applies the packet and empties the west register, so a packet
  // taken at edge A and applied at A+2 shows every ready low at A+1 and A+2 and high at A+3.
  task automatic check_idle_packet(int packet, int node0_id, int node1_id);
    int taken;
    if (!accept_cycle_of.exists(packet)) begin
      fail("idle packet timing: packet not accepted");
      return;
    end
    taken = accept_cycle_of[packet];
    for (int k = 0; k <= 3; k++)
      if (!ready_log.exists(taken + k)) begin
        fail($sformatf("idle packet timing: readies not logged at edge A+%0d", k));
        return;
      end
    if (ready_log[taken][2:1] !== 2'b11)
      fail($sformatf("idle packet of edge %0d: node readies %b at its own edge, the block was not idle", taken,
                     ready_log[taken][2:1]));
    for (int k = 1; k <= 2; k++)
      if (ready_log[taken + k] !== 3'b000)
        fail($sformatf("idle packet of edge %0d: node0, node1 and ray readies %b at edge A+%0d, expected 000", taken,
                       ready_log[taken + k], k));
    if (ready_log[taken + 3] !== 3'b111)
      fail($sformatf("idle packet of edge %0d: node0, node1 and ray readies %b at edge A+3, expected 111 (applied at A+2)",
                     taken, ready_log[taken + 3]));
    check_gap("idle packet, node held valid on node0", packet, node0_id, 3);
    check_gap("idle packet, node held valid on node1", packet, node1_id, 3);
  endtask

  // Directed geometry: ray from the origin along -x, node rotation -I, so the node frame sees +x.
  function automatic logic [255:0] axis_ray();
    return {PlusInf, 32'h0, 32'h0, 32'h0, 32'hBF80_0000, 32'h0, 32'h0, 32'h0};
  endfunction

  function automatic logic [47:0] axis_child(int low_x, int high_x);
    return {8'd10, 8'd10, 8'(high_x), 8'd0, 8'd0, 8'(low_x)};
  endfunction

  function automatic logic [575:0] axis_node(logic [47:0] child0, logic [47:0] child1);
    logic [575:0] node;
    node = '0;
    node[96 +: 72] = {8'h80, 24'h0, 8'h80, 24'h0, 8'h80};
    for (int c = 0; c < 8; c++)
      node[192 + 48 * c +: 48] = {8'd0, 8'd0, 8'd0, 8'd1, 8'd1, 8'd1};   // empty
    node[192 +: 48] = child0;
    node[240 +: 48] = child1;
    return node;
  endfunction

  // RUNS
  task automatic run_workload(bit pairing);
    int start;
    int rate;
    all_tags();
    load_rays();
    gen_mode = pairing ? GenPairing : GenDistinct;
    tick(400);
    window_results = 0;
    window_on = 1'b1;
    start = cycle;
    tick(2400);
    window_on = 1'b0;
    rate = window_results * 1000 / (cycle - start);
    gen_mode = GenOff;
    wait_idle();
    if (pairing) begin
      $display("FIGURE random_pairing_per_kcycle %0d", rate);
    end else begin
      $display("FIGURE node_tests_per_kcycle %0d", rate);
      if (rate < SustainedMin)
        fail($sformatf("sustained rate %0d per kcycle, need %0d", rate, SustainedMin));
    end
    finish_run();
  endtask

  task automatic run_latency();
    int worst_tile;
    int worst_port;
    int worst;
    int best;
    worst = 0;
    best = 1000;
    worst_tile = 0;
    worst_port = 0;
    gen_tags.delete();
    for (int tile = 0; tile < TILES; tile++)
      for (int slot = 0; slot < 2; slot++)
        gen_tags.push_back(make_tag(tile, slot));
    load_rays();
    for (int port = 0; port < 2; port++)
      for (int tile = 0; tile < TILES; tile++) begin
        logic [6:0] tag;
        tag = make_tag(tile, port);
        void'(push_node(port, tag, make_node(ray_table[tag], 1'b0)));
        wait_idle();
        if (last_latency < best)
          best = last_latency;
        if (last_latency > worst) begin
          worst = last_latency;
          worst_tile = tile;
          worst_port = port;
        end
        if (last_latency > LatencyLimit)
          fail($sformatf("latency %0d cycles on node%0d to tile %0d, limit %0d", last_latency, port, tile,
                         LatencyLimit));
      end
    $display("latency %0d to %0d cycles, worst on node%0d to tile %0d", best, worst, worst_port, worst_tile);
    $display("FIGURE latency_cycles %0d", worst);
    finish_run();
  endtask

  task automatic run_ordering();
    logic [6:0]   tag;
    logic [6:0]   blocker;
    logic [575:0] node;
    result_t      previous;
    int           first;
    int           second;
    int           load;
    int           head;

    all_tags();
    load_rays();

    // R1 node held in a skid, load one cycle later
    tag = make_tag(3, 2);
    node = make_node(ray_table[tag], 1'b0);
    previous = model(node, ray_table[tag], cfg_closed, cfg_sort, cfg_miss);
    first = push_node(0, tag, node);
    second = push_node(0, tag, fresh_node(tag, previous), 0, first, 1);
    load = push_ray(tag, fresh_ray(tag, node), 0, second, 1);
    void'(push_node(1, tag, node, 0, load, 1));
    wait_idle();
    check_gap("R1 load one cycle after a held node", second, load, 1);

    // R1 node one cycle after the load
    tag = make_tag(TILES - 1, 4);
    node = make_node(ray_table[tag], 1'b0);
    void'(push_node(1, tag, node));
    tick(40);
    load = push_ray(tag, fresh_ray(tag, node), cycle + 2);
    first = push_node(0, tag, node, 0, load, 1);
    wait_idle();
    check_gap("R1 node one cycle after the load", load, first, 1);

    // R1 node and load in one cycle, the node sees the old ray
    tag = make_tag(1, 5);
    node = make_node(ray_table[tag], 1'b0);
    first = push_node(1, tag, node, cycle + 2);
    load = push_ray(tag, fresh_ray(tag, node), cycle + 2);
    second = push_node(0, tag, node, 0, load, 1);
    wait_idle();
    check_gap("R1 node and load in one cycle", first, load, 0);

    // R2 node1 takes A behind a blocked head, node0 takes B for the same ray a cycle later
    blocker = make_tag(6, 0);
    tag = make_tag(3, 1);
    head = push_node(0, blocker, make_node(ray_table[blocker], 1'b0));
    head = push_node(1, blocker, make_node(ray_table[blocker], 1'b0), 0, head, 1);
    node = make_node(ray_table[tag], 1'b0);
    previous = model(node, ray_table[tag], cfg_closed, cfg_sort, cfg_miss);
    first = push_node(1, tag, node, 0, head, 1);
    second = push_node(0, tag, fresh_node(tag, previous), 0, first, 1);
    wait_idle();
    check_gap("R2 node0 one cycle after node1", first, second, 1);

    // R2 mirrored: node0 blocked, node1 a cycle later
    blocker = make_tag(TILES - 2, 3);
    tag = make_tag(2, 4);
    head = push_node(1, blocker, make_node(ray_table[blocker], 1'b0));
    head = push_node(0, blocker, make_node(ray_table[blocker], 1'b0), 0, head, 1);
    node = make_node(ray_table[tag], 1'b0);
    previous = model(node, ray_table[tag], cfg_closed, cfg_sort, cfg_miss);
    first = push_node(0, tag, node, 0, head, 1);
    second = push_node(1, tag, fresh_node(tag, previous), 0, first, 1);
    wait_idle();
    check_gap("R2 mirrored", first, second, 1);

    // Node and load for one free ray in one cycle
    tag = make_tag(4, 3);
    node = make_node(ray_table[tag], 1'b0);
    first = push_node(0, tag, node, cycle + 2);
    load = push_ray(tag, fresh_ray(tag, node), cycle + 2);
    void'(push_node(1, tag, node, 0, load, 1));
    wait_idle();
    check_gap("free ray: node and load in one cycle", first, load, 0);

    // The same with the node queued behind another head
    blocker = make_tag(5, 5);
    tag = make_tag(4, 4);
    head = push_node(1, blocker, make_node(ray_table[blocker], 1'b0));
    head = push_node(0, blocker, make_node(ray_table[blocker], 1'b0), 0, head, 1);
    node = make_node(ray_table[tag], 1'b0);
    first = push_node(0, tag, node, 0, head, 1);
    load = push_ray(tag, fresh_ray(tag, node), 0, head, 1);
    void'(push_node(1, tag, node, 0, load, 1));
    wait_idle();
    check_gap("queued node and load in one cycle", first, load, 0);

    // Back-to-back loads, each followed at once by a node that needs every beat of its new ray
    begin
      logic [255:0] old_rays [12];
      logic [255:0] new_rays [12];
      logic [575:0] nodes [12];
      logic [6:0]   tags [12];
      int           loads [12];
      int           nodes_after [12];
      for (int k = 0; k < 12; k++) begin
        tags[k] = k < 6 ? make_tag(0, k) : make_tag(TILES - 1, k - 6);
        if (!beat_case(old_rays[k], new_rays[k], nodes[k]))
          fail($sformatf("no ray pair found whose every beat shows for tag %s", tag_name(tags[k])));
        void'(push_ray(tags[k], old_rays[k]));
      end
      wait_idle();
      for (int k = 0; k < 12; k++) begin
        loads[k] = push_ray(tags[k], new_rays[k]);
        nodes_after[k] = push_node(k % 2, tags[k], nodes[k], 0, loads[k], 1);
      end
      wait_idle();
      for (int k = 0; k < 12; k++)
        check_gap($sformatf("node right behind the load of %s", tag_name(tags[k])), loads[k],
                  nodes_after[k], 1);

      // The same with an older node of the slot in flight, so the load waits for it
      for (int k = 0; k < 12; k++) begin
        if (!beat_case(old_rays[k], new_rays[k], nodes[k]))
          fail($sformatf("no ray pair found whose every beat shows for tag %s", tag_name(tags[k])));
        void'(push_ray(tags[k], old_rays[k]));
      end
      wait_idle();
      for (int k = 0; k < 12; k++) begin
        first = push_node(k % 2, tags[k], nodes[k]);
        loads[k] = push_ray(tags[k], new_rays[k], 0, first, 1);
        nodes_after[k] = push_node(1 - k % 2, tags[k], nodes[k], 0, loads[k], 1);
      end
      wait_idle();

      // Two loads of one slot in a row, the node behind them sees the second
      for (int k = 0; k < 6; k++) begin
        if (!beat_case(old_rays[k], new_rays[k], nodes[k]))
          fail($sformatf("no ray pair found whose every beat shows for tag %s", tag_name(tags[k])));
        void'(push_ray(tags[k], old_rays[k]));
        void'(push_ray(tags[k], new_rays[k]));
        void'(push_node(k % 2, tags[k], nodes[k], 0, next_id - 1, 1));
      end
      wait_idle();
    end

    // Random same-tag pairs on both ports
    gen_tags.delete();
    gen_tags.push_back(make_tag(2, 0));
    gen_tags.push_back(make_tag(2, 1));
    gen_tags.push_back(make_tag(TILES - 3, 3));
    gen_tags.push_back(make_tag(TILES - 3, 4));
    gen_node_percent = 70;
    gen_reserved_percent = 0;
    gen_load_permille = 60;
    gen_config_permille = 0;
    gen_special_percent = 0;
    gen_mode = GenRandom;
    tick(800);
    finish_run();
  endtask

  task automatic run_backpressure();
    all_tags();
    load_rays();

    // Sustained traffic, results held off
    gen_mode = GenDistinct;
    tick(200);
    res_ready_mode = 1;
    tick(500);
    res_ready_mode = 0;
    tick(400);
    window_results = 0;
    window_on = 1'b1;
    tick(1000);
    window_on = 1'b0;
    $display("after release: %0d node tests in 1000 cycles", window_results);
    gen_mode = GenOff;
    wait_idle();

    // Each tile in turn holds a node in every slot and three more wait for each, results held off
    for (int tile = 0; tile < TILES; tile++) begin
      logic [6:0]   tag;
      logic [575:0] node [6];
      result_t      previous;
      int           taken_before;
      res_ready_mode = 1;
      for (int slot = 0; slot < 6; slot++) begin
        tag = make_tag(tile, slot);
        node[slot] = make_node(ray_table[tag], 1'b0);
        void'(push_node(slot % 2, tag, node[slot]));
      end
      for (int round = 0; round < 3; round++)
        for (int slot = 0; slot < 6; slot++) begin
          tag = make_tag(tile, slot);
          previous = model(node[slot], ray_table[tag], cfg_closed, cfg_sort, cfg_miss);
          node[slot] = fresh_node(tag, previous);
          void'(push_node(slot % 2, tag, node[slot]));
        end
      tick(150);
      if ((tile < 8 ? res0_valid : res1_valid) !== 1'b1)
        fail($sformatf("no result waiting for tile %0d after 150 cycles held", tile));
      if (outstanding < 6)
        fail($sformatf("only %0d nodes outstanding on tile %0d while held, 6 slots were sent", outstanding,
                       tile));
      taken_before = results_checked;
      res_ready_mode = 0;
      tick(3);
      if (results_checked == taken_before)
        fail($sformatf("no result of tile %0d taken in the first cycles after the release", tile));
      wait_idle();
      if (results_checked - taken_before != 24)
        fail($sformatf("tile %0d returned %0d results after the release, 24 were sent", tile,
                       results_checked - taken_before));
    end

    // Open-loop flood until the queues fill and both node ports close
    gen_node_percent = 100;
    gen_reserved_percent = 5;
    gen_load_permille = 0;
    gen_config_permille = 0;
    gen_special_percent = 0;
    res_ready_mode = 1;
    gen_mode = GenRandom;
    tick(400);
    if (node0_ready !== 1'b0 || node1_ready !== 1'b0)
      fail("node ports still open after 400 cycles of nodes with no result taken");
    $display("%0d nodes outstanding with the result ports held off", outstanding);
    res_ready_mode = 0;
    tick(300);
    finish_run();
  endtask

  task automatic run_config();
    logic [31:0]  miss_list [4];
    logic [6:0]   tag;
    logic [575:0] node;
    int           packet;
    int           first;
    int           held [3];
    int           worst_busy;

    all_tags();
    load_rays();

    // Packets in the sustained workload
    miss_list[0] = fp32(1000.0);
    miss_list[1] = QuietNan | 32'h1234;
    miss_list[2] = MinusInf;
    miss_list[3] = PlusInf;
    config_bound = BusyConfigBound;
    gen_mode = GenDistinct;
    for (int k = 0; k < 4; k++) begin
      tick(300);
      void'(push_config(miss_list[k], k[0], k[1]));
    end
    tick(300);
    gen_mode = GenOff;
    wait_idle();
    worst_busy = config_apply_max;
    $display("packets applied within %0d cycles under load (bound %0d)", worst_busy, BusyConfigBound);

    // Idle packet
    config_apply_max = 0;
    config_bound = IdleConfigBound;
    void'(push_config(PlusInf, 1'b1, 1'b1));
    wait_idle();
    $display("idle packet applied within %0d cycles (bound %0d)", config_apply_max, IdleConfigBound);
    config_bound = 0;

    // Closed to open with a node in the same cycle and one cycle later
    tag = make_tag(1, 0);
    void'(push_ray(tag, axis_ray()));
    wait_idle();
    node = axis_node(axis_child(4, 4), {8'd0, 8'd0, 8'd0, 8'd1, 8'd1, 8'd1});
    first = push_node(0, tag, node, cycle + 2);
    literal[first] = {8'h01, Identity, 32'h4080_0000};
    packet = push_config(fp32(77.0), 1'b0, 1'b1, cycle + 2);
    wait_idle();
    check_gap("node with the packet", first, packet, 0);

    // Idle closed-to-open packet with a node held valid on each port from the edge after it
    void'(push_config(PlusInf, 1'b1, 1'b1));
    wait_idle();
    ready_log.delete();
    ready_log_on = 1'b1;
    packet = push_config(fp32(77.0), 1'b0, 1'b1);
    held[0] = push_node(0, tag, node, 0, packet, 1);
    held[1] = push_node(1, tag, node, 0, packet, 1);
    literal[held[0]] = {8'h00, Identity, fp32(77.0)};
    literal[held[1]] = {8'h00, Identity, fp32(77.0)};
    wait_idle();
    ready_log_on = 1'b0;
    check_idle_packet(packet, held[0], held[1]);
    $display("idle packet taken at edge %0d, held nodes taken %0d and %0d edges later", accept_cycle_of[packet],
             accept_cycle_of[held[0]] - accept_cycle_of[packet], accept_cycle_of[held[1]] - accept_cycle_of[packet]);

    // Sort disabled, hits at 9 and 4
    void'(push_config(PlusInf, 1'b1, 1'b0));
    wait_idle();
    node = axis_node(axis_child(9, 10), axis_child(4, 5));
    first = push_node(0, tag, node);
    literal[first] = {8'h03, Identity, 32'h4080_0000};
    wait_idle();
    void'(push_config(PlusInf, 1'b1, 1'b1));
    wait_idle();
    first = push_node(1, tag, node);
    literal[first] = {8'h03, 24'o76543201, 32'h4080_0000};
    wait_idle();

    // Reserved nodes on both ports in the packet's cycle and one cycle before it, block idle
    for (int lead = 0; lead < 2; lead++) begin
      held[0] = push_node(0, make_tag(3, 6), {18{rand32()}}, cycle + 2);
      held[1] = push_node(1, group1_reserved_tag(0, 2), {18{rand32()}}, cycle + 2);
      packet = push_config(fp32(lead ? 6.0 : 7.0), 1'b1, 1'b1, cycle + 2 + lead);
      literal[held[0]] = {8'h00, Identity, lead ? fp32(7.0) : PlusInf};
      literal[held[1]] = {8'h00, Identity, lead ? fp32(7.0) : PlusInf};
      wait_idle();
      check_gap("reserved nodes with the packet", held[0], packet, lead);
      check_gap("reserved nodes with the packet", held[1], packet, lead);
    end
    void'(push_config(PlusInf, 1'b1, 1'b1));
    wait_idle();

    // Reserved nodes held in the responders while a packet changes the miss distance
    node = axis_node(axis_child(1, 0), axis_child(1, 0));   // misses every child
    first = push_node(0, tag, node);
    literal[first] = {8'h00, Identity, PlusInf};
    wait_idle();
    res_ready_mode = 1;
    tick(2);
    held[0] = push_node(0, make_tag(2, 6), {18{rand32()}});
    held[1] = push_node(1, group1_reserved_tag(1, 3), {18{rand32()}});
    held[2] = push_node(0, make_tag(7, 7), {18{rand32()}});
    // Eleven results per group are more than the merge and output registers hold, so some stay in the
    // responders. With only two, both had left them and the packet was rightly applied at once.
    for (int k = 0; k < 8; k++) begin
      void'(push_node(0, make_tag(k, 6 + k % 2), {18{rand32()}}));
      void'(push_node(1, group1_reserved_tag(k % 4, k % 6), {18{rand32()}}));
    end
    tick(30);
    packet = push_config(fp32(-2.5), 1'b1, 1'b1);
    wait_accepted(packet);
    for (int k = 0; k < 3; k++) begin
      literal[held[k]] = {8'h00, Identity, PlusInf};
      if (!accept_cycle_of.exists(held[k]) || accept_cycle_of[held[k]] > accept_cycle_of[packet])
        fail($sformatf("held node %0d not accepted before the packet", held[k]));
    end
    first = push_node(0, make_tag(5, 7), {18{rand32()}});
    literal[first] = {8'h00, Identity, fp32(-2.5)};
    first = push_node(1, make_tag(TILES - 1, 7), {18{rand32()}});
    literal[first] = {8'h00, Identity, fp32(-2.5)};
    for (int k = 0; k < 80; k++) begin
      tick();
      if (node0_ready !== 1'b0 || node1_ready !== 1'b0)
        fail("node port open while the packet waits behind held reserved results");
    end
    tick(80);
    if (res0_valid !== 1'b1 || res1_valid !== 1'b1)
      fail("reserved results not waiting at both result ports while held");
    res_ready_mode = 0;
    wait_idle();
    void'(push_config(PlusInf, 1'b1, 1'b1));
    wait_idle();

    // A packet behind one to eight reserved results of one group, with the result ports held. Once the
    // merge registers are full the last answers wait in the responder while no node is left in a skid,
    // and the packet must still wait for them, because they were accepted under the old miss distance.
    for (int group = 0; group < 2; group++)
      for (int depth = 1; depth <= 8; depth++) begin
        res_ready_mode = 1;
        for (int k = 0; k < depth; k++) begin
          int tile;
          tile = 8 * group + k % 8;
          first = push_node(k % 2, make_tag(tile, tile >= TILES ? k % 6 : 6 + k % 2), {18{rand32()}});
        end
        wait_accepted(first);
        tick(4);
        packet = push_config(fp32(real'(10 * group + depth) + 0.5), 1'b1, 1'b1);
        wait_accepted(packet);
        tick(12);
        res_ready_mode = 0;
        wait_idle();
        void'(push_config(PlusInf, 1'b1, 1'b1));
        wait_idle();
      end
    finish_run();
  endtask

  task automatic run_reserved();
    logic [6:0] tag;
    all_tags();
    load_rays();
    gen_mode = GenDistinct;
    tick(100);

    // Reserved slots on busy tiles, both ports, results stalled
    res_ready_mode = 1;
    for (int k = 0; k < 8; k++) begin
      void'(push_node(0, make_tag(k % TILES, 6 + k % 2), '0));
      void'(push_node(1, make_tag((k + 9) % TILES, 7 - k % 2), '1));
    end
    for (int tile = TILES; tile < 16; tile++)
      void'(push_node(tile % 2, make_tag(tile, rand_range(0, 7)), {18{rand32()}}));
    tick(150);
    res_ready_mode = 0;
    tick(100);

    // Reserved ray loads between ordinary traffic
    for (int k = 0; k < 6; k++) begin
      void'(push_ray(make_tag(3 + k, 6 + k % 2), make_ray(1'b0)));
      void'(push_node(k % 2, random_reserved_tag(), {18{rand32()}}));
    end
    for (int tile = TILES; tile < 16; tile++)
      void'(push_ray(make_tag(tile, tile % 6), make_ray(1'b0)));
    tick(200);

    // A new miss distance reaches the responder
    void'(push_config(fp32(5.5), 1'b1, 1'b1));
    tick(20);
    for (int k = 0; k < 10; k++)
      void'(push_node(k % 2, random_reserved_tag(), {18{rand32()}}));
    tick(200);

    // Random mix with a share of reserved tags
    gen_node_percent = 80;
    gen_reserved_percent = 30;
    gen_load_permille = 20;
    gen_config_permille = 2;
    gen_special_percent = 0;
    res_ready_percent = 70;
    res_ready_mode = 2;
    gen_mode = GenRandom;
    tick(800);
    finish_run();
  endtask

  task automatic run_back_to_back();
    logic [6:0]   tag;
    logic [575:0] node;
    int           start;
    gen_tags.delete();
    for (int slot = 0; slot < 6; slot++) begin
      gen_tags.push_back(make_tag(5, slot));
      gen_tags.push_back(make_tag(TILES - 6, slot));
    end
    load_rays();

    // R7 six nodes with different origins on one tile in consecutive cycles
    start = cycle + 2;
    for (int slot = 0; slot < 6; slot++) begin
      tag = make_tag(5, slot);
      void'(push_node(0, tag, make_node(ray_table[tag], 1'b0), start + slot));
      tag = make_tag(TILES - 6, slot);
      void'(push_node(1, tag, make_node(ray_table[tag], 1'b0), start + slot));
    end
    wait_idle();

    // Both ports on one tile, every slot twice
    start = cycle + 2;
    for (int round = 0; round < 2; round++)
      for (int slot = 0; slot < 6; slot++) begin
        tag = make_tag(5, slot);
        void'(push_node(slot % 2, tag, make_node(ray_table[tag], 1'b0), start + slot / 2));
      end
    wait_idle();

    // R9 one node to two slots of one tile holding different rays
    for (int slot = 0; slot < 6; slot += 2) begin
      tag = make_tag(TILES - 6, slot);
      node = make_node(ray_table[tag], 1'b0);
      start = cycle + 2;
      void'(push_node(0, tag, node, start));
      void'(push_node(0, make_tag(TILES - 6, slot + 1), node, start + 1));
      void'(push_node(1, make_tag(5, slot), node, start));
    end
    wait_idle();

    // Open-loop burst on two tiles
    gen_node_percent = 100;
    gen_reserved_percent = 0;
    gen_load_permille = 0;
    gen_config_permille = 0;
    gen_special_percent = 5;
    gen_mode = GenRandom;
    tick(300);
    finish_run();
  endtask

  task automatic run_reset();
    logic [6:0] tag;
    int         first;
    int         load;
    int         packet;

    // Mid-traffic reset
    all_tags();
    load_rays();
    gen_mode = GenDistinct;
    tick(300);
    gen_mode = GenOff;
    valid_in_reset = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    tick(6);

    // Transfers offered from the first cycle after reset
    tag = make_tag(0, 0);
    first = push_node(0, make_tag(0, 6), {18{rand32()}});
    void'(push_node(1, make_tag(8 % TILES, 7), {18{rand32()}}));
    load = push_ray(tag, make_ray(1'b0));
    rst_n = 1'b1;
    tick();
    valid_in_reset = 1'b0;
    wait_idle();
    if (accept_cycle_of[first] < release_cycle + ReadyQuiet || accept_cycle_of[load] < release_cycle + ReadyQuiet)
      fail("transfer accepted before the ports were ready");
    $display("first transfers after reset accepted %0d and %0d cycles after release",
             accept_cycle_of[first] - release_cycle, accept_cycle_of[load] - release_cycle);
    void'(push_node(0, tag, make_node(ray_table[tag], 1'b0)));
    void'(push_node(1, make_tag(1, 2), make_node(ray_table[tag], 1'b0)));   // slot never loaded
    wait_idle();

    // Minimum-length reset, alone
    apply_reset(4);
    all_tags();
    load_rays();
    gen_mode = GenDistinct;
    tick(200);

    // Minimum-length reset with a packet waiting
    void'(push_config(fp32(3.0), 1'b0, 1'b0));
    tick(3);
    gen_mode = GenOff;
    apply_reset(4);
    for (int k = 0; k < 6; k++)
      void'(push_node(k % 2, random_reserved_tag(), {18{rand32()}}));
    wait_idle();

    // Packet offered in the first cycle after reset
    valid_in_reset = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    tick(4);
    packet = push_config(fp32(9.0), 1'b1, 1'b1);
    first = push_node(0, random_reserved_tag(), {18{rand32()}}, 0, packet, 0);
    rst_n = 1'b1;
    tick();
    valid_in_reset = 1'b0;
    wait_idle();

    // Traffic after the last reset
    all_tags();
    load_rays();
    gen_mode = GenDistinct;
    tick(300);
    finish_run();
  endtask

  // KNOWN ANSWERS
  logic [575:0] vector_node [$];
  logic [255:0] vector_ray [$];
  logic [33:0]  vector_config [$];   // sort, closed, miss
  logic [63:0]  vector_answer [$];
  string        vector_label [$];

  task automatic read_vectors(string path, int limit);
    int           file;
    int           count;
    string        line;
    logic [575:0] node;
    logic [255:0] ray;
    logic [31:0]  closed;
    logic [31:0]  sort;
    logic [31:0]  miss;
    logic [63:0]  answer;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    count = 0;
    while (!$feof(file) && count < limit) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 200 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h", node, ray, closed, sort, miss, answer) != 6) begin
        fail($sformatf("%s: unreadable vector %0d", path, count));
        continue;
      end
      vector_node.push_back(node);
      vector_ray.push_back(ray);
      vector_config.push_back({sort[0], closed[0], miss});
      vector_answer.push_back(answer);
      vector_label.push_back($sformatf("%s vector %0d", path, count + 1));
      count = count + 1;
    end
    $fclose(file);
    $display("%s: %0d vectors", path, count);
  endtask

  // Only the node-test blocks are taken, the step blocks belong to the model's own bench.
  task automatic read_known(string path);
    int           file;
    int           count;
    int           have;
    string        line;
    string        word;
    string        comment;
    int           line_number;
    logic [575:0] node;
    logic [255:0] ray;
    logic [31:0]  closed;
    logic [31:0]  sort;
    logic [31:0]  miss;
    logic [63:0]  answer;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    count = 0;
    have = 0;
    line_number = 0;
    comment = "";
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number = line_number + 1;
      word = "";
      if ($sscanf(line, "%s", word) != 1 || word.len() == 0)
        continue;
      if (word.substr(0, 0) == "#") begin
        comment = line.substr(0, line.len() - 2);
        continue;
      end
      if (word == "node" && $sscanf(line, "node %h", node) == 1)
        have = have | 1;
      else if (word == "ray" && $sscanf(line, "ray %h", ray) == 1)
        have = have | 2;
      else if (word == "config" && $sscanf(line, "config %h %h %h", closed, sort, miss) == 3)
        have = have | 4;
      else if (word == "expect") begin
        if (have == 7 && $sscanf(line, "expect %h", answer) == 1) begin
          vector_node.push_back(node);
          vector_ray.push_back(ray);
          vector_config.push_back({sort[0], closed[0], miss});
          vector_answer.push_back(answer);
          vector_label.push_back($sformatf("%s line %0d %s", path, line_number, comment));
          count = count + 1;
        end
        have = 0;
      end
    end
    $fclose(file);
    $display("%s: %0d node tests", path, count);
  endtask

  // Vectors go through grouped by configuration, each behind its own ray load, over the tags in gen_tags.
  task automatic send_vectors();
    logic [33:0] group;
    logic [33:0] key;
    int          last_node;
    int          load;
    int          slot_index;
    bit          sent [];
    sent = new[vector_node.size()];
    last_node = -1;
    slot_index = 0;
    for (int first = 0; first < vector_node.size(); first++) begin
      if (sent[first])
        continue;
      group = vector_config[first];
      void'(push_config(group[31:0], group[32], group[33], 0, last_node, 1));
      for (int v = first; v < vector_node.size(); v++) begin
        key = vector_config[v];
        if (sent[v] || key != group)
          continue;
        sent[v] = 1'b1;
        load = push_ray(gen_tags[slot_index], vector_ray[v]);
        last_node = push_node(slot_index % 2, gen_tags[slot_index], vector_node[v], 0, load, 1);
        literal[last_node] = vector_answer[v];
        label[last_node] = vector_label[v];
        slot_index = (slot_index + 1) % gen_tags.size();
      end
      wait_idle();
    end
  endtask

  task automatic run_known();
    int limit;
    limit = 2000;
    void'($value$plusargs("vectors=%d", limit));
    read_known("tests/cases/known_answer.txt");
    read_vectors("tests/cases/model_vectors.hex", limit);
    all_tags();
    send_vectors();
    finish_run();
  endtask

  // Every tile tests every edge vector, because a fault in one tile's datapath shows only in its own
  // answers. Vector v goes to slot v % 6 of each tile in turn.
  task automatic run_edges();
    logic [6:0] tag;
    int         load;
    int         node;
    read_vectors("tests/cases/edge_vectors.hex", 4000);

    // The tile vectors are sent at sixteen tiles only, so that the twelve-tile runs keep their recorded
    // counts.
    if (TILES == 16)
      read_vectors("tests/cases/tile_vectors/tile_vectors.hex", 100);

    cycle_limit = cycle_limit + 10 * TILES * vector_node.size();   // a ray load takes about 8 cycles
    for (int v = 0; v < vector_node.size(); v++) begin
      if (v == 0 || vector_config[v] != vector_config[v - 1]) begin
        wait_idle();
        void'(push_config(vector_config[v][31:0], vector_config[v][32], vector_config[v][33]));
        wait_idle();
      end
      for (int tile = 0; tile < TILES; tile++) begin
        tag = make_tag(tile, v % 6);
        load = push_ray(tag, vector_ray[v]);
        node = push_node(tile % 2, tag, vector_node[v], 0, load, 1);
        literal[node] = vector_answer[v];
        label[node] = $sformatf("%s on tile %0d", vector_label[v], tile);
      end
    end
    finish_run();
  endtask

  task automatic run_random();
    all_tags();
    gen_special_percent = 6;
    load_rays(1'b1);
    gen_node_percent = 60;
    gen_reserved_percent = 5;
    gen_load_permille = 40;
    gen_config_permille = 4;
    res_ready_percent = 85;
    res_ready_mode = 2;
    gen_mode = GenRandom;
    for (int k = 0; k < 10; k++) begin
      tick(800);
      res_ready_mode = 1;
      tick(rand_range(10, 120));
      res_ready_mode = 2;
      res_ready_percent = rand_range(30, 100);
    end
    finish_run();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    node0_valid = 1'b0;
    node0_tag = '0;
    node0_data = '0;
    node1_valid = 1'b0;
    node1_tag = '0;
    node1_data = '0;
    ray_valid = 1'b0;
    ray_config = 1'b0;
    ray_tag = '0;
    ray_data = '0;
    res0_ready = 1'b1;
    res1_ready = 1'b1;

    cycle = 0;
    errors = 0;
    first_error = "";
    finished = 1'b0;
    next_id = 0;
    nodes_accepted = 0;
    results_checked = 0;
    loads_accepted = 0;
    packets_accepted = 0;
    last_progress = 0;
    last_latency = 0;
    window_on = 1'b0;
    window_results = 0;
    res_ready_mode = 0;
    res_ready_percent = 100;
    reset_low_edges = 0;
    release_edges = 0;
    reset_seen = 1'b0;
    valid_in_reset = 1'b0;
    release_cycle = 0;
    config_apply_max = 0;
    config_bound = 0;
    config_accept_cycle = 0;
    ready_log_on = 1'b0;
    gen_mode = GenOff;
    gen_node_percent = 0;
    gen_reserved_percent = 0;
    gen_load_permille = 0;
    gen_config_permille = 0;
    gen_special_percent = 0;
    node_current[0] = '0;
    node_current[1] = '0;
    ray_current = '0;
    for (int t = 0; t < 128; t++)
      ray_table[t] = '0;
    clear_scoreboard();

    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus::start(seed);
    cycle_limit = 60000;
    void'($value$plusargs("cycles=%d", cycle_limit));
    $display("bench: test=%s seed=%0d period=%0d ps tiles=%0d", test_name, seed, period_ps, TILES);

    apply_reset(8);
    case (test_name)
      "workload":     run_workload(1'b0);
      "pairing":      run_workload(1'b1);
      "latency":      run_latency();
      "ordering":     run_ordering();
      "backpressure": run_backpressure();
      "config":       run_config();
      "reserved":     run_reserved();
      "back_to_back": run_back_to_back();
      "known":        run_known();
      "edges":        run_edges();
      "reset":        run_reset();
      "random":       run_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_bench();
      end
    endcase
  end

endmodule
