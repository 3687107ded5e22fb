// Queue bookkeeping: free list, per-VC linked lists, per-entry flops and the grant register.
// Every flit at the FIFO head is written into the lowest free entry and appended to its VC's list,
// unless its VC is empty and the flit is granted straight from the FIFO head (bypass). Each VC keeps
// its first two entries in registers, and the entry after them is fetched through the next pointers
// in the cycle after a grant, so one VC can be granted in every cycle. A granted entry is freed one
// cycle after the queue macros have sampled its read address, and its credit goes to the fabric side.
// The entry flops load through clock gates, one per entry for its write and one for its link, and
// each VC's list registers through two gates of their own.
module trv_enqueue #(
  parameter int NUM_VC = 16
) (
  input  logic                    clk_link,
  input  logic                    link_reset_n,
  input  logic                    link_block_clear,
  input  logic                    scan_mode,

  // FIFO head
  input  logic                    head_valid,
  input  logic [9:0]              head_header,
  output logic                    head_take,

  // Queue macros
  output logic                    queue_write_enable,
  output logic [6:0]              queue_write_address,
  output logic                    queue_read_enable,
  output logic [6:0]              queue_read_address,

  // Arbiter
  output logic [NUM_VC-1:0]       vc_has_flit,
  output logic [NUM_VC-1:0]       head_first,
  output logic [NUM_VC-1:0][3:0]  head_length,
  input  logic [NUM_VC-1:0]       grant,
  input  logic [NUM_VC-1:0]       credit_ready,

  // Queueing delay
  output logic [11:0]             timestamp,
  output logic [NUM_VC-1:0]       vc_occupied,
  output logic [NUM_VC-1:0][11:0] head_timestamp,
  output logic [NUM_VC-1:0][1:0]  head_wrap,

  // TX path
  output logic                    bypass_grant,
  output logic                    grant_valid,
  output logic                    grant_bypass,

  // Credit return
  output logic                    free_valid,
  output logic [3:0]              free_vc,
  output logic                    free_kind
);

  localparam int ENTRIES = 128;

  typedef struct packed {
    logic        first;
    logic [3:0]  length;
    logic [11:0] timestamp;
    logic [1:0]  wrap;
  } head_info_t;

  // Entry flops, packed because each element has its own gated clock
  logic [ENTRIES-1:0][6:0]  next_entry;
  logic [ENTRIES-1:0]       entry_first;
  logic [ENTRIES-1:0][3:0]  entry_length;
  logic [ENTRIES-1:0]       entry_kind;
  logic [ENTRIES-1:0][11:0] entry_timestamp;
  logic [ENTRIES-1:0][1:0]  entry_wrap;

  // Per-VC lists
  logic [NUM_VC-1:0][6:0] head_entry;
  logic [NUM_VC-1:0][6:0] second_entry;
  logic [NUM_VC-1:0][6:0] tail_entry;
  head_info_t [NUM_VC-1:0] head_info;
  head_info_t [NUM_VC-1:0] second_info;
  logic [NUM_VC-1:0][7:0] occupancy;
  logic [NUM_VC-1:0] occupied;
  logic [NUM_VC-1:0] needs_fetch;

  // Free list
  logic [ENTRIES-1:0] free_map;
  logic [6:0]         allocate_entry;
  logic [ENTRIES-1:0] allocate_mask;
  logic [ENTRIES-1:0] free_mask;

  // Successor fetch
  logic        fetch_valid;
  logic [3:0]  fetch_vc;
  logic [6:0]  fetch_address;
  logic [6:0]  fetch_entry;
  head_info_t  fetch_info;

  // Grant and free stages
  logic        grant_issued;
  logic [3:0]  grant_vc;
  logic [6:0]  grant_entry;
  logic [6:0]  free_entry;

  logic [11:0]       now;
  logic              rollover;
  logic [3:0]        arrival_vc;
  logic [NUM_VC-1:0] arrival;
  logic [NUM_VC-1:0] bypass_hit;
  head_info_t        arrival_info;
  logic              any_grant;
  logic [3:0]        grant_index;
  logic [6:0]        granted_entry;
  logic              link_valid;
  logic [6:0]        link_tail;

  function automatic logic [1:0] wrap_step(input logic [1:0] wrap, input logic step);
    wrap_step = (step && wrap != 2'd3) ? wrap + 2'd1 : wrap;
  endfunction

  function automatic head_info_t info_step(input head_info_t info, input logic step);
    info_step      = info;
    info_step.wrap = wrap_step(info.wrap, step);
  endfunction

  // Lowest set bit of a 128-bit map, as a binary tree
  function automatic logic [6:0] lowest_index(input logic [ENTRIES-1:0] bits);
    logic             node_valid [2*ENTRIES-1];
    logic [6:0]       node_index [2*ENTRIES-1];
    for (int i = 0; i < ENTRIES; i++) begin
      node_valid[ENTRIES-1+i] = bits[i];
      node_index[ENTRIES-1+i] = 7'(i);
    end
    for (int n = ENTRIES - 2; n >= 0; n--) begin
      node_valid[n] = node_valid[2*n+1] | node_valid[2*n+2];
      node_index[n] = node_valid[2*n+1] ? node_index[2*n+1] : node_index[2*n+2];
    end
    lowest_index = node_index[0];
  endfunction

  // Timestamp counter
  always_ff @(posedge clk_link) begin
    if (link_block_clear) begin
      now <= '0;
    end else begin
      now <= now + 12'd1;
    end
  end

  assign rollover  = &now;
  assign timestamp = now;

  // Arriving flit
  assign head_take    = head_valid;
  assign arrival_vc   = head_header[3:0];
  assign arrival_info = '{first: head_header[8], length: head_header[7:4], timestamp: now, wrap: 2'd0};

  for (genvar v = 0; v < NUM_VC; v++) begin : g_arrival
    assign arrival[v]    = head_valid && arrival_vc == 4'(v);
    assign bypass_hit[v] = arrival[v] && !occupied[v];
  end

  // Arbiter view
  assign vc_has_flit = occupied | bypass_hit;

  for (genvar v = 0; v < NUM_VC; v++) begin : g_head_view
    assign head_first[v]  = occupied[v] ? head_info[v].first : arrival_info.first;
    assign head_length[v] = occupied[v] ? head_info[v].length : arrival_info.length;
  end

  // Free list
  always_comb begin
    allocate_mask = '0;
    free_mask     = '0;
    allocate_mask[allocate_entry] = head_valid;
    free_mask[free_entry]         = free_valid;
  end

  always_ff @(posedge clk_link) begin
    if (link_block_clear) begin
      free_map       <= '1;
      allocate_entry <= '0;
    end else begin
      free_map       <= (free_map & ~allocate_mask) | free_mask;
      allocate_entry <= lowest_index((free_map & ~allocate_mask) | free_mask);
    end
  end

  assign queue_write_enable  = head_valid;
  assign queue_write_address = allocate_entry;

  // Link the new entry behind its VC's tail, which an empty list does not have
  assign link_valid = head_valid && occupied[arrival_vc];
  assign link_tail  = tail_entry[arrival_vc];

  // Entry flops
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_write;
    logic entry_link;
    logic entry_clock;
    logic link_clock;

    assign entry_write = head_valid && allocate_entry == 7'(e);
    assign entry_link  = link_valid && link_tail == 7'(e);

    // Release 2.0 sign-off power, per-instance table, u_enqueue.entry_timestamp 1536 flops 2.04 mW
    trv_clock_gate u_gate_entry (
      .clk       (clk_link),
      .enable    (entry_write),
      .scan_mode (scan_mode),
      .gated_clk (entry_clock)
    );

    // Release 2.0 sign-off power, per-instance table, u_enqueue.next_entry 896 flops 1.19 mW
    trv_clock_gate u_gate_link (
      .clk       (clk_link),
      .enable    (entry_link),
      .scan_mode (scan_mode),
      .gated_clk (link_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_first[e]     <= arrival_info.first;
      entry_length[e]    <= arrival_info.length;
      entry_kind[e]      <= head_header[9];
      entry_timestamp[e] <= now;
    end

    always_ff @(posedge link_clock) begin
      next_entry[e] <= allocate_entry;
    end
  end

  // Wrap counts, eight entries a gate
  // The gate opens at a rollover and at a write into its group, and a count that is not written
  // steps only at a rollover, so the siblings of a written entry keep their counts.
  for (genvar g = 0; g < ENTRIES / 8; g++) begin : g_wrap
    logic wrap_load;
    logic wrap_clock;

    assign wrap_load = rollover || (head_valid && allocate_entry[6:3] == 4'(g));

    // Release 2.0 sign-off power, per-instance table, u_enqueue.entry_wrap 256 flops
    trv_clock_gate u_gate_wrap (
      .clk       (clk_link),
      .enable    (wrap_load),
      .scan_mode (scan_mode),
      .gated_clk (wrap_clock)
    );

    always_ff @(posedge wrap_clock) begin
      for (int i = 0; i < 8; i++) begin
        if (head_valid && allocate_entry == 7'(8 * g + i)) begin
          entry_wrap[8*g+i] <= 2'd0;
        end else begin
          entry_wrap[8*g+i] <= wrap_step(entry_wrap[8*g+i], rollover);
        end
      end
    end
  end

  // Successor fetch for the VC granted in the previous cycle
  assign fetch_address = head_entry[fetch_vc];
  assign fetch_entry   = next_entry[fetch_address];
  assign fetch_info    = '{first:     entry_first[fetch_entry],
                           length:    entry_length[fetch_entry],
                           timestamp: entry_timestamp[fetch_entry],
                           wrap:      entry_wrap[fetch_entry]};

  // Per-VC list heads
  for (genvar v = 0; v < NUM_VC; v++) begin : g_list
    logic       at_least_two;
    logic       at_least_three;
    logic       queued_grant;
    logic       append;
    logic       fetched;
    logic [6:0] successor_entry;
    head_info_t successor_info;
    logic       head_load;
    logic       second_load;
    logic       head_clock;
    logic       second_clock;

    assign at_least_two    = |occupancy[v][7:1];
    assign at_least_three  = at_least_two && occupancy[v] != 8'd2;
    assign queued_grant    = grant[v] && occupied[v];
    assign append          = arrival[v] && !(grant[v] && !occupied[v]);
    assign fetched         = fetch_valid && fetch_vc == 4'(v);
    assign successor_entry = fetched ? fetch_entry : second_entry[v];
    assign successor_info  = fetched ? fetch_info : second_info[v];
    assign needs_fetch[v]  = queued_grant && at_least_three;

    // List clock gates
    // The grant comes too late for a gate, so the head opens wherever a grant is possible (a queued
    // flit and an idle credit), and the enables below still pick the edges that load.
    assign head_load   = link_block_clear || rollover || arrival[v] || (occupied[v] && credit_ready[v]);
    assign second_load = rollover || arrival[v] || fetched;

    // Release 2.0 sign-off power, per-instance table, u_enqueue.head_info 304 flops and head_entry 112 flops
    trv_clock_gate u_gate_head (
      .clk       (clk_link),
      .enable    (head_load),
      .scan_mode (scan_mode),
      .gated_clk (head_clock)
    );

    // Release 2.0 sign-off power, per-instance table, u_enqueue.second_info 304 flops, second_entry and tail_entry 112 each
    trv_clock_gate u_gate_second (
      .clk       (clk_link),
      .enable    (second_load),
      .scan_mode (scan_mode),
      .gated_clk (second_clock)
    );

    always_ff @(posedge head_clock) begin
      if (link_block_clear) begin
        occupancy[v] <= '0;
        occupied[v]  <= 1'b0;
      end else begin
        occupancy[v] <= occupancy[v] + 8'(append) - 8'(queued_grant);
        occupied[v]  <= append || (queued_grant ? at_least_two : occupied[v]);
      end
    end

    always_ff @(posedge second_clock) begin
      if (append) begin
        tail_entry[v] <= allocate_entry;
      end
    end

    // Head: the second entry moves up on a grant, a new entry enters an empty list
    always_ff @(posedge head_clock) begin
      if (queued_grant && at_least_two) begin
        head_entry[v] <= successor_entry;
        head_info[v]  <= info_step(successor_info, rollover);
      end else if (append && (queued_grant || !occupied[v])) begin
        head_entry[v] <= allocate_entry;
        head_info[v]  <= arrival_info;
      end else begin
        head_info[v]  <= info_step(head_info[v], rollover);
      end
    end

    // Second: fetched after a grant, or the new entry when it becomes second
    always_ff @(posedge second_clock) begin
      if (append && (queued_grant ? occupancy[v] == 8'd2 : occupancy[v] == 8'd1)) begin
        second_entry[v] <= allocate_entry;
        second_info[v]  <= arrival_info;
      end else if (fetched && !queued_grant) begin
        second_entry[v] <= fetch_entry;
        second_info[v]  <= info_step(fetch_info, rollover);
      end else begin
        second_info[v]  <= info_step(second_info[v], rollover);
      end
    end

    assign vc_occupied[v]    = occupied[v];
    assign head_timestamp[v] = head_info[v].timestamp;
    assign head_wrap[v]      = head_info[v].wrap;
  end

  // Grant register
  always_comb begin
    grant_index   = '0;
    granted_entry = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (grant[v]) begin
        grant_index   = grant_index | 4'(v);
        granted_entry = granted_entry | (occupied[v] ? head_entry[v] : allocate_entry);
      end
    end
  end

  assign any_grant    = |grant;
  assign bypass_grant = |(grant & ~occupied);

  always_ff @(posedge clk_link) begin
    if (link_block_clear) begin
      grant_issued <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      grant_issued <= any_grant;
      fetch_valid  <= |needs_fetch;
    end
  end

  // A link reset drops granted flits from the TX path, but their entries are still freed
  always_ff @(posedge clk_link) begin
    if (!link_reset_n || link_block_clear) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= any_grant;
    end
  end

  always_ff @(posedge clk_link) begin
    if (any_grant) begin
      grant_vc     <= grant_index;
      grant_entry  <= granted_entry;
      grant_bypass <= bypass_grant;
      fetch_vc     <= grant_index;
    end
  end

  assign queue_read_enable  = grant_issued && !grant_bypass;
  assign queue_read_address = grant_entry;

  // Free stage, one cycle after the macros sample the read address
  always_ff @(posedge clk_link) begin
    if (link_block_clear) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= grant_issued;
    end
  end

  always_ff @(posedge clk_link) begin
    if (grant_issued) begin
      free_entry <= grant_entry;
      free_vc    <= grant_vc;
    end
  end

  assign free_kind = entry_kind[free_entry];

  // Checks
  assert property (@(posedge clk_link) disable iff (link_block_clear !== 1'b0) !head_valid || free_map[allocate_entry]);
  assert property (@(posedge clk_link) disable iff (link_block_clear !== 1'b0) !free_valid || !free_map[free_entry]);

endmodule
