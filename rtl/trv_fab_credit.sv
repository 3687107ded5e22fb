// This module registers the fabric's flits at the pins, checks them and writes good ones into the
// ingress FIFO. For each credit kind (FIFO slot, reserve of each VC, shared pool) we count the
// credits still owed to the fabric and those it holds. An owed credit leaves as a one-cycle pulse,
// is in flight for that cycle and is held from the edge that ends it, as the fabric counts it. An
// arriving flit spends a held credit, and an entry freed on the link side comes back through a
// Gray-coded count and is owed again. A fab reset turns held and in-flight credits back into owed
// ones, and the block reset reloads the owed counts from the active map.
module trv_fab_credit #(
  parameter int NUM_VC = 16
) (
  input  logic                 clk_fab,
  input  logic                 fab_reset_n,
  input  logic                 fab_port_reset_n,
  input  logic                 fab_block_clear,
  input  logic                 fab_credit_enable,

  // Fabric pins
  input  logic [511:0]         fab_flit,
  input  logic [31:0]          fab_hdr,
  input  logic                 fab_valid,
  output logic                 fab_credit,
  output logic [15:0]          fab_vc_credit,
  output logic                 fab_pool_credit,

  // FIFO write side
  output logic                 write_enable,
  output logic [511:0]         write_flit,
  output logic [31:0]          write_header,
  input  logic [6:0]           fab_read_pointer,

  // From the link side
  input  logic [15:0][7:0]     return_gray,
  input  logic [7:0]           pool_return_gray,
  input  logic [15:0][7:0]     active_map,
  input  logic [7:0]           pool_size,

  // Sticky errors and their clear from clk_cfg
  output logic                 error_vc,
  output logic                 error_credit,
  input  logic                 clear_request,
  input  logic [1:0]           clear_mask,
  output logic                 clear_acknowledge
);

  localparam logic [6:0] SLOT_CAPACITY = 7'd64;

  logic [511:0]           input_flit;
  logic [31:0]            input_header;
  logic                   input_valid;
  logic [3:0]             input_vc;
  logic                   input_pool;
  logic                   vc_invalid;
  logic                   slot_available;
  logic                   kind_available;
  logic                   accept;
  logic                   send_enable;
  logic [1:0]             error_sticky;
  logic [1:0]             error_new;
  logic                   clear_seen;
  logic                   clear_edge;

  logic [6:0]             slot_owed;
  logic [6:0]             slot_held;
  logic [6:0]             slot_last;
  logic [6:0]             slot_freed;
  logic                   slot_pulse;
  logic                   slot_sent;
  logic                   slot_spend;
  logic                   slot_refund;

  logic [7:0]             pool_owed;
  logic [7:0]             pool_held;
  logic [7:0]             pool_last;
  logic [7:0]             pool_count;
  logic [7:0]             pool_freed;
  logic [7:0]             pool_gray_fab;
  logic                   pool_pulse;
  logic                   pool_sent;
  logic                   pool_spend;
  logic                   pool_refund;

  logic [15:0]            reserve_pulse;
  logic [15:0]            reserve_sent;
  logic [15:0]            reserve_available;


  // Pin registers
  always_ff @(posedge clk_fab) begin
    input_flit <= fab_flit;
    input_header <= fab_hdr;
    if (!fab_reset_n || fab_block_clear) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fab_valid;
    end
  end

  // Flit checks
  assign input_vc = input_header[3:0];
  assign input_pool = input_header[9];
  assign vc_invalid = {1'b0, input_vc} >= 5'(NUM_VC);
  assign slot_available = slot_held != 7'd0;

  always_comb begin
    if (input_pool) begin
      kind_available = pool_held != 8'd0;
    end else if (vc_invalid) begin
      kind_available = 1'b1;
    end else begin
      kind_available = reserve_available[input_vc];
    end
  end

  assign accept = input_valid && !vc_invalid && slot_available && kind_available;

  // A dropped flit gives back at once every credit it spent
  assign slot_spend = input_valid && slot_available;
  assign slot_refund = slot_spend && !accept;
  assign pool_spend = input_valid && input_pool && pool_held != 8'd0;
  assign pool_refund = pool_spend && !accept;

  // FIFO write, straight from the pin registers
  assign write_enable = accept && !fab_block_clear;
  assign write_flit = input_flit;
  assign write_header = input_header;

  // Clear handshake. The request is a level from clk_cfg, and the acknowledge follows it one
  // register behind its synchronizer, so the clear acts at exactly one edge. None of the three is
  // reset: they follow the request, which clk_cfg's reset clears.
  trv_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk      (clk_fab),
    .data_in  (clear_request),
    .data_out (clear_seen)
  );

  always_ff @(posedge clk_fab) begin
    clear_acknowledge <= clear_seen;
  end

  assign clear_edge = clear_seen && !clear_acknowledge;

  // Sticky errors, cleared by the block reset and by the driver's clear. A new error at the
  // clear edge wins.
  assign error_new[0] = input_valid && vc_invalid;
  assign error_new[1] = input_valid && (!slot_available || !kind_available);

  always_ff @(posedge clk_fab) begin
    if (fab_block_clear) begin
      error_sticky <= 2'b00;
    end else if (clear_edge) begin
      error_sticky <= (error_sticky & ~clear_mask) | error_new;
    end else begin
      error_sticky <= error_sticky | error_new;
    end
  end

  assign error_vc = error_sticky[0];
  assign error_credit = error_sticky[1];

  // Returns from the link side
  trv_sync #(.WIDTH(8)) u_pool_sync (
    .clk      (clk_fab),
    .data_in  (pool_return_gray),
    .data_out (pool_gray_fab)
  );

  always_ff @(posedge clk_fab) begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      pool_count[bit_index] <= ^(pool_gray_fab >> bit_index);
    end
  end

  // Counts seen last cycle follow the link side even during the block reset, which holds
  // the link side's counts at zero
  always_ff @(posedge clk_fab) begin
    slot_last <= fab_read_pointer;
    pool_last <= pool_count;
  end

  assign slot_freed = fab_read_pointer - slot_last;
  assign pool_freed = pool_count - pool_last;

  // Credit pulses
  assign send_enable = fab_credit_enable && fab_reset_n;
  assign slot_pulse = send_enable && slot_owed != 7'd0;
  assign pool_pulse = send_enable && pool_owed != 8'd0;

  // Pulses in flight
  // Each records the pulse launched at the same edge as its credit output. It is not cleared with
  // the output, so a pulse that the pin cut is still seen and owed again.
  always_ff @(posedge clk_fab) begin
    slot_sent <= slot_pulse;
    pool_sent <= pool_pulse;
    reserve_sent <= reserve_pulse;
  end

  // Owed and held counts
  always_ff @(posedge clk_fab) begin
    if (fab_block_clear) begin
      slot_owed <= SLOT_CAPACITY;
      slot_held <= 7'd0;
    end else if (!fab_reset_n) begin
      slot_owed <= slot_owed + slot_held + 7'(slot_sent) - 7'(slot_spend) + 7'(slot_refund) + slot_freed;
      slot_held <= 7'd0;
    end else begin
      slot_owed <= slot_owed - 7'(slot_pulse) + 7'(slot_refund) + slot_freed;
      slot_held <= slot_held + 7'(slot_sent) - 7'(slot_spend);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_block_clear) begin
      pool_owed <= pool_size;
      pool_held <= 8'd0;
    end else if (!fab_reset_n) begin
      pool_owed <= pool_owed + pool_held + 8'(pool_sent) - 8'(pool_spend) + 8'(pool_refund) + pool_freed;
      pool_held <= 8'd0;
    end else begin
      pool_owed <= pool_owed - 8'(pool_pulse) + 8'(pool_refund) + pool_freed;
      pool_held <= pool_held + 8'(pool_sent) - 8'(pool_spend);
    end
  end

  // Reserve credits of each VC
  for (genvar vc = 0; vc < 16; vc++) begin : g_reserve
    if (vc < NUM_VC) begin : g_used
      logic [7:0] return_gray_fab;
      logic [7:0] count;
      logic [7:0] last;
      logic [7:0] freed;
      logic [7:0] owed;
      logic [7:0] held;
      logic       spend;
      logic       refund;

      trv_sync #(.WIDTH(8)) u_return_sync (
        .clk      (clk_fab),
        .data_in  (return_gray[vc]),
        .data_out (return_gray_fab)
      );

      always_ff @(posedge clk_fab) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          count[bit_index] <= ^(return_gray_fab >> bit_index);
        end
        last <= count;
      end

      assign freed = count - last;
      assign reserve_available[vc] = held != 8'd0;
      assign spend = input_valid && !input_pool && input_vc == vc && reserve_available[vc];
      assign refund = spend && !accept;
      assign reserve_pulse[vc] = send_enable && owed != 8'd0;

      always_ff @(posedge clk_fab) begin
        if (fab_block_clear) begin
          owed <= active_map[vc];
          held <= 8'd0;
        end else if (!fab_reset_n) begin
          owed <= owed + held + 8'(reserve_sent[vc]) - 8'(spend) + 8'(refund) + freed;
          held <= 8'd0;
        end else begin
          owed <= owed - 8'(reserve_pulse[vc]) + 8'(refund) + freed;
          held <= held + 8'(reserve_sent[vc]) - 8'(spend);
        end
      end
    end else begin : g_unused
      // No reserve above NUM_VC, so no flit can hold one
      assign reserve_available[vc] = 1'b0;
      assign reserve_pulse[vc] = 1'b0;
    end
  end

  // Credit outputs clear asynchronously, so no pulse leaves once the reset asserts
  always_ff @(posedge clk_fab or negedge fab_port_reset_n) begin
    if (!fab_port_reset_n) begin
      fab_credit <= 1'b0;
      fab_pool_credit <= 1'b0;
      fab_vc_credit <= '0;
    end else begin
      fab_credit <= slot_pulse;
      fab_pool_credit <= pool_pulse;
      fab_vc_credit <= reserve_pulse;
    end
  end

endmodule
