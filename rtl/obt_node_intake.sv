// Two-entry node skid buffer with the age and packet mark of every entry.
module obt_node_intake #(
  parameter int PORT = 0,
  parameter int TILES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // NODE PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [6:0]   in_tag,
  input  logic [575:0] in_data,
  input  logic         accept_next,    // ports may accept in the next cycle

  // RAY-PORT PACKET
  input  logic         mark_new,       // an entry written now is younger than the pending packet
  input  logic         marks_clear,

  // OTHER PORT
  input  logic [1:0]   other_count,
  input  logic         other_push,
  input  logic         other_pop,
  output logic [1:0]   count,
  output logic         push,

  // ENTRIES IN AGE ORDER (index 0 is the head)
  output logic [1:0]   entry_valid,
  output logic [6:0]   entry_tag [2],
  output logic [1:0]   entry_mark,
  output logic [1:0]   head_older,     // other-port entries older than the head
  output logic         head_reserved,
  output logic [TILES-1:0] head_tile,  // one-hot
  output logic [(TILES+3)/4-1:0] head_group, // one-hot, zero for a reserved tag
  output logic [5:0]   head_slot,      // one-hot
  output logic [575:0] head_data,
  input  logic         pop
);

  localparam int Groups = (TILES + 3) / 4;

  logic         head_valid_q;
  logic         head_mark_q;
  logic [1:0]   head_older_q;
  logic [6:0]   head_tag_q;
  logic         head_reserved_q;
  logic [TILES-1:0] head_tile_q;
  logic [Groups-1:0] head_group_q;
  logic [5:0]   head_slot_q;
  logic [575:0] head_data_q;
  logic         spare_valid_q;
  logic         spare_mark_q;
  logic [1:0]   spare_older_q;
  logic [6:0]   spare_tag_q;
  logic         spare_reserved_q;
  logic [TILES-1:0] spare_tile_q;
  logic [Groups-1:0] spare_group_q;
  logic [5:0]   spare_slot_q;
  logic [575:0] spare_data_q;
  logic         ready_q;
  logic         head_free;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic [1:0]   older_new;

  assign in_ready = ready_q;
  assign push = in_valid && ready_q;
  assign count = {1'b0, head_valid_q} + {1'b0, spare_valid_q};
  assign head_free = !head_valid_q || pop;
  assign head_load = head_free && (spare_valid_q || push);
  assign spare_load = !head_free && push;

  assign entry_valid = {spare_valid_q, head_valid_q};
  assign entry_mark = {spare_mark_q, head_mark_q};
  assign entry_tag[0] = head_tag_q;
  assign entry_tag[1] = spare_tag_q;
  assign head_older = head_older_q;
  assign head_reserved = head_reserved_q;
  assign head_tile = head_tile_q;
  assign head_group = head_group_q;
  assign head_slot = head_slot_q;
  assign head_data = head_data_q;

  // TAG DECODE
  // The tag is decoded on the way in to keep the decode off the dispatch path.
  logic             in_reserved;
  logic [TILES-1:0] in_tile;
  logic [5:0]       in_slot;
  logic [Groups-1:0] in_group;

  assign in_reserved = (in_tag[2:1] == 2'b11) || (32'(in_tag[6:3]) >= TILES);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      in_tile[t] = (32'(in_tag[6:3]) == t);
    end
    for (int s = 0; s < 6; s++) begin
      in_slot[s] = (32'(in_tag[2:0]) == s);
    end
  end

  // The dispatch copy of a group loads only for a node of that group, so the group is decoded here as well.
  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      in_group[g] = !in_reserved && (32'(in_tag[6:3]) / 4 == g);
    end
  end

  // Port 1 counts a node that port 0 takes in the same cycle as older.
  always_comb begin
    older_new = other_count - {1'b0, other_pop};
    if (PORT == 1 && other_push) begin
      older_new = older_new + 2'd1;
    end
  end

  // CONTROL
  // Ready is low whenever both entries will be valid, so a push never finds the spare in use.
  always_comb begin
    head_valid_next = head_valid_q;
    spare_valid_next = spare_valid_q;
    if (head_free) begin
      head_valid_next = spare_valid_q || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_q <= accept_next && !(head_valid_next && spare_valid_next);
  end

  // MARKS AND AGES
  logic [1:0] head_older_kept;
  logic [1:0] spare_older_kept;

  assign head_older_kept = (other_pop && head_older_q != 2'd0) ? head_older_q - 2'd1 : head_older_q;
  assign spare_older_kept = (other_pop && spare_older_q != 2'd0) ? spare_older_q - 2'd1 : spare_older_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_mark_q <= 1'b0;
      spare_mark_q <= 1'b0;
    end else begin
      if (head_load) begin
        head_mark_q <= spare_valid_q ? spare_mark_q && !marks_clear : mark_new;
      end else if (marks_clear) begin
        head_mark_q <= 1'b0;
      end
      if (spare_load) begin
        spare_mark_q <= mark_new;
      end else if (marks_clear) begin
        spare_mark_q <= 1'b0;
      end
    end
  end

  // A popped other-port head is older than every entry that still counts one.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_older_q <= spare_valid_q ? spare_older_kept : older_new;
    end else begin
      head_older_q <= head_older_kept;
    end
    if (spare_load) begin
      spare_older_q <= older_new;
    end else begin
      spare_older_q <= spare_older_kept;
    end
  end

  // ENTRIES
  logic head_clk;
  logic spare_clk;

  obt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  obt_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag_q <= spare_valid_q ? spare_tag_q : in_tag;
    head_reserved_q <= spare_valid_q ? spare_reserved_q : in_reserved;
    head_tile_q <= spare_valid_q ? spare_tile_q : in_tile;
    head_group_q <= spare_valid_q ? spare_group_q : in_group;
    head_slot_q <= spare_valid_q ? spare_slot_q : in_slot;
    head_data_q <= spare_valid_q ? spare_data_q : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_tag_q <= in_tag;
    spare_reserved_q <= in_reserved;
    spare_tile_q <= in_tile;
    spare_group_q <= in_group;
    spare_slot_q <= in_slot;
    spare_data_q <= in_data;
  end

endmodule
