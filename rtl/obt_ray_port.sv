// West register of the ray port, with the ray bus for loads and the release of configuration packets.
module obt_ray_port #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             open_next,        // reset has reached every tile

  // RAY PORT
  input  logic             ray_valid,
  output logic             ray_ready,
  input  logic             ray_config,
  input  logic [6:0]       ray_tag,
  input  logic [255:0]     ray_data,

  // NODE SKID ENTRIES (two per port, in age order)
  input  logic [3:0]       entry_valid,
  input  logic [6:0]       entry_tag [4],
  input  logic [3:0]       entry_mark,

  // SLOT STATE
  input  logic [127:0]     busy_by_tag,
  input  logic             busy_any,
  input  logic             responders_empty,

  // PACKET STATE
  output logic             load_pending,
  output logic             config_pending,
  output logic [6:0]       packet_tag,
  output logic             mark_new,
  output logic             marks_clear,
  output logic             node_accept_next,

  // CONFIGURATION
  output logic             config_apply,
  output logic [33:0]      config_data,

  // RAY BUS
  output logic [TILES-1:0] bus_valid,
  output logic [2:0]       bus_slot,
  output logic [1:0]       bus_beat,
  output logic [63:0]      bus_data,
  input  logic [TILES-1:0] ray_done
);

  logic         west_valid_q;
  logic         west_config_q;
  logic [6:0]   west_tag_q;
  logic [255:0] west_data_q;
  logic         ready_q;
  logic         accept;
  logic         drop;
  logic         store;

  assign ray_ready = ready_q;
  assign accept = ray_valid && ready_q;
  assign drop = !ray_config && ((ray_tag[2:1] == 2'b11) || (32'(ray_tag[6:3]) >= TILES));
  assign store = accept && !drop;

  assign load_pending = west_valid_q && !west_config_q;
  assign config_pending = west_valid_q && west_config_q;
  assign packet_tag = west_tag_q;
  assign config_data = west_data_q[33:0];

  // ORDER CHECKS
  logic older_same_slot;
  logic older_any;

  always_comb begin
    older_same_slot = 1'b0;
    older_any = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && !entry_mark[i]) begin
        older_any = 1'b1;
        if (entry_tag[i] == west_tag_q) begin
          older_same_slot = 1'b1;
        end
      end
    end
  end

  // LOAD SEQUENCE
  logic       sending_q;
  logic       waiting_q;
  logic [1:0] beat_q;
  logic       load_start;
  logic       done_q;
  logic       release_packet;
  logic       config_clear_q;

  assign load_start = load_pending && !sending_q && !waiting_q && !older_same_slot && !busy_by_tag[west_tag_q];
  assign config_apply = config_pending && config_clear_q;
  assign release_packet = config_apply || (waiting_q && done_q);

  // The drain check of a packet is registered to keep it off the node paths. It is taken only while
  // the packet waits, so a node accepted with the packet is always seen before the packet is applied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_clear_q <= 1'b0;
    end else begin
      config_clear_q <= config_pending && !release_packet && !older_any && !busy_any && responders_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      waiting_q <= 1'b0;
      beat_q <= 2'd0;
      done_q <= 1'b0;
    end else begin
      done_q <= |ray_done;
      if (load_start) begin
        sending_q <= 1'b1;
        beat_q <= 2'd1;
      end else if (sending_q) begin
        beat_q <= beat_q + 2'd1;
        if (beat_q == 2'd3) begin
          sending_q <= 1'b0;
          waiting_q <= 1'b1;
        end
      end else if (release_packet) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // RAY BUS REGISTERS
  logic             beat_enable;
  logic             beat_clk;
  logic [TILES-1:0] bus_valid_q;
  logic [2:0]       bus_slot_q;
  logic [1:0]       bus_beat_q;
  logic [63:0]      bus_data_q;
  logic [1:0]       beat_next;

  assign beat_enable = load_start || sending_q;
  assign beat_next = sending_q ? beat_q : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        bus_valid_q[t] <= beat_enable && (32'(west_tag_q[6:3]) == t);
      end
    end
  end

  obt_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bus_slot_q <= west_tag_q[2:0];
    bus_beat_q <= beat_next;
    bus_data_q <= west_data_q[64 * beat_next +: 64];
  end

  assign bus_valid = bus_valid_q;
  assign bus_slot = bus_slot_q;
  assign bus_beat = bus_beat_q;
  assign bus_data = bus_data_q;

  // WEST REGISTER
  logic west_valid_next;
  logic west_clk;

  assign west_valid_next = (west_valid_q && !release_packet) || store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_valid_next;
    end
  end

  obt_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_config_q <= ray_config;
    west_tag_q <= ray_tag;
    west_data_q <= ray_data;
  end

  // READIES AND MARKS
  // A node taken in the same cycle as a packet counts first, so only a packet already held marks new nodes.
  assign mark_new = west_valid_q && !release_packet;
  assign marks_clear = release_packet;
  assign node_accept_next = open_next && !((config_pending && !release_packet) || (store && ray_config));

  always_ff @(posedge clk) begin
    ready_q <= open_next && !west_valid_next;
  end

endmodule
