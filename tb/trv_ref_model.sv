// Reference model of the transmit VC scheduler, as seen at its ports and registers
`timescale 1ns / 1ps
package trv_ref_model_pkg;

  localparam int NUM_VC = 16;
  localparam int FIFO_SLOTS = 64;
  localparam int QUEUE_ENTRIES = 128;
  localparam int DELAY_MAX = 4095;
  localparam int LOST_PER_LINK_RESET = 4;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EPOCH = 12'h00C;
  localparam logic [11:0] ADDR_GAIN = 12'h010;
  localparam logic [11:0] ADDR_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_RTT = 12'h018;
  localparam logic [11:0] ADDR_LOST = 12'h01C;
  localparam logic [11:0] ADDR_MOVES = 12'h020;
  localparam logic [11:0] ADDR_POOL = 12'h024;
  localparam logic [11:0] ADDR_ADV = 12'h028;
  localparam logic [11:0] ADDR_RATIO = 12'h040;
  localparam logic [11:0] ADDR_WEIGHT = 12'h080;
  localparam logic [11:0] ADDR_RESERVE = 12'h0C0;
  localparam logic [11:0] ADDR_VCSTAT = 12'h100;
  localparam logic [11:0] ADDR_ACTIVE = 12'h140;

  localparam logic [31:0] ID_VALUE = 32'h5456_0200;

  // STATUS bits
  localparam int STATUS_MAP_PENDING = 0;
  localparam int STATUS_ERR_VC = 1;
  localparam int STATUS_ERR_CREDIT = 2;
  localparam int STATUS_CREDIT_OVF = 3;
  localparam int STATUS_LINK_RESET = 4;
  localparam int STATUS_BLOCK_RESET = 5;
  localparam int STATUS_RSV_REFUSED = 6;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {
    REG_UNMAPPED,
    REG_CONSTANT,
    REG_READ_WRITE,
    REG_STATUS
  } register_kind_t;

  // Header fields
  function automatic logic [31:0] make_header(int vc, int length, bit first, bit pool, logic [21:0] reserved);
    logic [31:0] header;
    header = '0;
    header[3:0] = vc[3:0];
    header[7:4] = 4'(length - 1);
    header[8] = first;
    header[9] = pool;
    header[31:10] = reserved;
    return header;
  endfunction

  // Flit payload
  // Words 1 to 15 are a hash chain seeded by the VC and sequence number, and word 0 carries both
  // under a mask taken from word 15, so every data bit toggles and the flit still names itself.
  function automatic logic [31:0] payload_mask(logic [31:0] word);
    logic [31:0] mixed;
    mixed = word * 32'h85EB_CA6B;
    return mixed ^ (mixed >> 15) ^ 32'hC2B2_AE35;
  endfunction

  function automatic logic [511:0] make_payload(int vc, int sequence_number);
    logic [511:0] data;
    logic [31:0] word;
    word = 32'(sequence_number) * 32'h9E37_79B9 ^ (32'(vc) << 27) ^ 32'h5A5A_0F0F;
    for (int i = 1; i < 16; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[32*i +: 32] = word;
    end
    data[31:0] = {vc[3:0], 28'(sequence_number)} ^ payload_mask(data[511:480]);
    return data;
  endfunction

  function automatic int payload_sequence(logic [511:0] data);
    logic [31:0] word;
    word = data[31:0] ^ payload_mask(data[511:480]);
    return int'(word[27:0]);
  endfunction

  function automatic int payload_vc(logic [511:0] data);
    logic [31:0] word;
    word = data[31:0] ^ payload_mask(data[511:480]);
    return int'(word[31:28]);
  endfunction

  // Queueing delay reported for a head flit of a given age
  function automatic int expected_delay(longint age);
    if (age > DELAY_MAX) return DELAY_MAX;
    return int'(age);
  endfunction

  // Register map
  function automatic register_kind_t register_kind(logic [11:0] address);
    if (address[1:0] != 2'b00) return REG_UNMAPPED;
    case (address)
      ADDR_ID: return REG_CONSTANT;
      ADDR_CONTROL, ADDR_EPOCH, ADDR_GAIN, ADDR_FLOOR: return REG_READ_WRITE;
      ADDR_STATUS, ADDR_RTT, ADDR_LOST, ADDR_MOVES, ADDR_POOL, ADDR_ADV: return REG_STATUS;
      default: ;
    endcase
    if (address >= ADDR_RATIO && address < ADDR_RATIO + 12'h020) return REG_READ_WRITE;
    if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'(4 * NUM_VC)) return REG_READ_WRITE;
    if (address >= ADDR_RESERVE && address < ADDR_RESERVE + 12'(4 * NUM_VC)) return REG_READ_WRITE;
    if (address >= ADDR_VCSTAT && address < ADDR_VCSTAT + 12'(4 * NUM_VC)) return REG_STATUS;
    if (address >= ADDR_ACTIVE && address < ADDR_ACTIVE + 12'(4 * NUM_VC)) return REG_STATUS;
    return REG_UNMAPPED;
  endfunction

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      ADDR_ID: return 32'hFFFF_FFFF;
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_STATUS: return 32'h0000_007F;
      ADDR_EPOCH: return 32'h0000_FFFF;
      ADDR_GAIN: return 32'h0000_0007;
      ADDR_FLOOR: return 32'h0000_00FF;
      ADDR_RTT: return 32'h0000_0FFF;
      ADDR_LOST: return 32'h0000_FFFF;
      ADDR_MOVES: return 32'h0000_FFFF;
      ADDR_POOL: return 32'h0000_00FF;
      ADDR_ADV: return 32'h0000_01FF;
      default: ;
    endcase
    if (address >= ADDR_VCSTAT && address < ADDR_VCSTAT + 12'h040) return 32'h0FFF_FFFF;
    return 32'h0000_00FF;
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONTROL: return 32'h0000_0001;
      ADDR_EPOCH: return 32'h0000_0400;
      ADDR_GAIN: return 32'h0000_0002;
      ADDR_FLOOR: return 32'h0000_0002;
      default: ;
    endcase
    if (address >= ADDR_RATIO && address < ADDR_RATIO + 12'h020) return 32'h0000_0044;
    if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'h040) return 32'h0000_0010;
    if (address >= ADDR_RESERVE && address < ADDR_RESERVE + 12'h040) return 32'h0000_0004;
    return 32'h0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    return mask;
  endfunction

  // Model of the whole block
  class trv_model;

    // Configuration registers as the slave should hold them
    logic [31:0] registers [logic [11:0]];
    int active_reserve [NUM_VC];
    bit rsv_refused;

    // Expected flits per VC, oldest first
    int expected_sequence [NUM_VC][$];
    bit expected_optional [NUM_VC][$];
    longint expected_time [NUM_VC][$];
    bit expected_first [NUM_VC][$];
    int expected_length [NUM_VC][$];
    bit received_first;
    int received_length;
    int next_sequence [NUM_VC];
    int delivered [NUM_VC];
    int lost_seen;
    int lost_allowance;
    int errors;
    string last_error;

    function new();
      for (int v = 0; v < NUM_VC; v++) begin
        next_sequence[v] = 1;
        delivered[v] = 0;
        active_reserve[v] = 4;
      end
      lost_seen = 0;
      lost_allowance = 0;
      errors = 0;
      config_reset();
    endfunction

    // Register file
    function void config_reset();
      registers.delete();
      rsv_refused = 1'b0;
      for (int a = 0; a < 12'h180; a += 4) begin
        if (register_kind(12'(a)) == REG_READ_WRITE) registers[12'(a)] = reset_value(12'(a));
      end
    endfunction

    function int pending_reserve_sum();
      int sum;
      sum = 0;
      for (int v = 0; v < NUM_VC; v++) sum += int'(registers[ADDR_RESERVE + 12'(4 * v)][7:0]);
      return sum;
    endfunction

    function int active_pool();
      int sum;
      sum = 0;
      for (int v = 0; v < NUM_VC; v++) sum += active_reserve[v];
      return QUEUE_ENTRIES - sum;
    endfunction

    function bit map_pending();
      for (int v = 0; v < NUM_VC; v++) begin
        if (int'(registers[ADDR_RESERVE + 12'(4 * v)][7:0]) != active_reserve[v]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Block reset installs the pending region map
    function void block_reset();
      for (int v = 0; v < NUM_VC; v++) active_reserve[v] = int'(registers[ADDR_RESERVE + 12'(4 * v)][7:0]);
    endfunction

    // Write: returns the expected response and updates the registers
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      register_kind_t kind;
      logic [31:0] merged;
      logic [31:0] previous;
      kind = register_kind(address);
      if (kind == REG_UNMAPPED) return RESP_SLVERR;
      if (address == ADDR_STATUS && strobe[0] && data[STATUS_RSV_REFUSED]) rsv_refused = 1'b0;
      if (kind != REG_READ_WRITE) return RESP_OKAY;
      previous = registers[address];
      merged = (previous & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
      merged = merged & field_mask(address);
      if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 12'h040 && merged[7:0] < 8'd16) merged[7:0] = 8'd16;
      if (address == ADDR_FLOOR && merged[7:0] == 8'd0) merged[7:0] = 8'd1;
      if (address >= ADDR_RESERVE && address < ADDR_RESERVE + 12'h040) begin
        registers[address] = merged;
        if (pending_reserve_sum() > QUEUE_ENTRIES) begin
          registers[address] = previous;
          rsv_refused = 1'b1;
          return RESP_SLVERR;
        end
      end
      registers[address] = merged;
      return RESP_OKAY;
    endfunction

    // Read: expected data where the model knows it, and which bits to compare
    function logic [1:0] read(logic [11:0] address, output logic [31:0] data, output logic [31:0] compare);
      register_kind_t kind;
      kind = register_kind(address);
      data = '0;
      compare = '0;
      if (kind == REG_UNMAPPED) begin
        compare = 32'hFFFF_FFFF;
        return RESP_SLVERR;
      end
      if (kind == REG_CONSTANT) begin
        data = ID_VALUE;
        compare = 32'hFFFF_FFFF;
      end else if (kind == REG_READ_WRITE) begin
        data = registers[address];
        compare = field_mask(address);
      end else if (address == ADDR_STATUS) begin
        // Bits [5:0] are judged by the tests that set them
        data[STATUS_RSV_REFUSED] = rsv_refused;
        compare = ~32'h0000_003F;
      end else if (address == ADDR_POOL) begin
        data = 32'(active_pool());
        compare = field_mask(address);
      end else if (address >= ADDR_ACTIVE && address < ADDR_ACTIVE + 12'h040) begin
        data = 32'(active_reserve[4'((address - ADDR_ACTIVE) >> 2)]);
        compare = field_mask(address);
      end
      return RESP_OKAY;
    endfunction

    function int weight(int vc);
      return int'(registers[ADDR_WEIGHT + 12'(4 * vc)][7:0]);
    endfunction

    // Scoreboard
    function int new_flit(int vc, longint now, bit first, int length);
      int sequence_number;
      sequence_number = next_sequence[vc];
      next_sequence[vc]++;
      expected_sequence[vc].push_back(sequence_number);
      expected_optional[vc].push_back(1'b0);
      expected_time[vc].push_back(now);
      expected_first[vc].push_back(first);
      expected_length[vc].push_back(length);
      return sequence_number;
    endfunction

    function int outstanding(int vc);
      return expected_sequence[vc].size();
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      for (int v = 0; v < NUM_VC; v++) total += expected_sequence[v].size();
      return total;
    endfunction

    // Age of the oldest flit of a VC at the fabric port, in the caller's time unit
    function longint oldest_time(int vc);
      if (expected_time[vc].size() == 0) return -1;
      return expected_time[vc][0];
    endfunction

    // A dropped flit is never expected at the PHY
    function void drop_last(int vc);
      void'(expected_sequence[vc].pop_back());
      void'(expected_optional[vc].pop_back());
      void'(expected_time[vc].pop_back());
      void'(expected_first[vc].pop_back());
      void'(expected_length[vc].pop_back());
      next_sequence[vc]--;
    endfunction

    // Flits that a block reset may or may not have cleared
    function void mark_optional(int vc, int count);
      int size;
      size = expected_optional[vc].size();
      for (int i = size - count; i < size; i++) begin
        if (i >= 0) expected_optional[vc][i] = 1'b1;
      end
    endfunction

    function void flush_all();
      for (int v = 0; v < NUM_VC; v++) begin
        expected_sequence[v].delete();
        expected_optional[v].delete();
        expected_time[v].delete();
        expected_first[v].delete();
        expected_length[v].delete();
      end
    endfunction

    function void link_reset();
      lost_allowance += LOST_PER_LINK_RESET;
    endfunction

    // Check one flit seen at the PHY; returns 0 and sets last_error on a mismatch
    function bit receive(int vc, logic [511:0] data);
      int sequence_number;
      int position;
      int skipped_required;
      sequence_number = payload_sequence(data);
      if (payload_vc(data) != vc) begin
        last_error = $sformatf("phy_tx_vc %0d carries a flit of VC %0d", vc, payload_vc(data));
        return 1'b0;
      end
      if (data !== make_payload(vc, sequence_number)) begin
        last_error = $sformatf("VC %0d flit %0d has corrupted data", vc, sequence_number);
        return 1'b0;
      end
      position = -1;
      for (int i = 0; i < expected_sequence[vc].size(); i++) begin
        if (expected_sequence[vc][i] == sequence_number) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        last_error = $sformatf("VC %0d flit %0d not expected (duplicate, dropped or unknown); head %0d",
                               vc, sequence_number,
                               expected_sequence[vc].size() > 0 ? expected_sequence[vc][0] : -1);
        return 1'b0;
      end
      skipped_required = 0;
      for (int i = 0; i < position; i++) begin
        if (!expected_optional[vc][i]) skipped_required++;
      end
      if (lost_seen + skipped_required > lost_allowance) begin
        last_error = $sformatf("VC %0d flit %0d out of order: expected flit %0d first (lost %0d, allowed %0d)",
                               vc, sequence_number, expected_sequence[vc][0], lost_seen + skipped_required,
                               lost_allowance);
        return 1'b0;
      end
      lost_seen += skipped_required;
      received_first = expected_first[vc][position];
      received_length = expected_length[vc][position];
      for (int i = 0; i <= position; i++) begin
        void'(expected_sequence[vc].pop_front());
        void'(expected_optional[vc].pop_front());
        void'(expected_time[vc].pop_front());
        void'(expected_first[vc].pop_front());
        void'(expected_length[vc].pop_front());
      end
      delivered[vc]++;
      return 1'b1;
    endfunction

    // Flits still expected at the end: optional ones go, the others count as lost
    function int settle_tail();
      int tail;
      tail = 0;
      for (int v = 0; v < NUM_VC; v++) begin
        for (int i = 0; i < expected_optional[v].size(); i++) begin
          if (!expected_optional[v][i]) tail++;
        end
      end
      flush_all();
      lost_seen += tail;
      return tail;
    endfunction

  endclass

  // Deficit rules for one VC of bursts (burst VC) against one always-busy VC of one-flit
  // messages (busy VC). A refill is applied when a grant needs it, and is legal only when no
  // eligible VC still has a positive deficit. Where the model cannot tell whether a burst flit
  // had reached the queue, it assumes it had, which can only hide a fault.
  class trv_deficit_model;
    int quantum_busy;
    int quantum_burst;
    int deficit_busy;
    int deficit_burst;
    int refills;
    bit lenient;
    string last_error;

    function new(int busy_quantum, int burst_quantum);
      quantum_busy = busy_quantum;
      quantum_burst = burst_quantum;
      deficit_busy = 0;
      deficit_burst = 0;
      refills = 0;
      lenient = 1'b1;
    endfunction

    function void refill(bit burst_waiting);
      deficit_busy = (deficit_busy + quantum_busy > quantum_busy) ? quantum_busy : deficit_busy + quantum_busy;
      if (burst_waiting) begin
        deficit_burst = (deficit_burst + quantum_burst > quantum_burst) ? quantum_burst : deficit_burst + quantum_burst;
      end
      refills++;
    endfunction

    // One grant, in output order
    function bit grant(bit is_burst, bit first, int length, bit burst_waiting, bit burst_surely_waiting);
      if (is_burst) begin
        if (deficit_busy <= 0 && deficit_burst <= 0) refill(1'b1);
        if (first) begin
          if (deficit_burst <= 0 && lenient) begin
            deficit_busy = 0;
            refill(1'b1);
          end
          if (deficit_burst <= 0) begin
            last_error = $sformatf("burst VC started a message with deficit %0d while the busy VC still held %0d",
                                   deficit_burst, deficit_busy);
            return 1'b0;
          end
          deficit_burst -= length;
        end
      end else begin
        if (deficit_busy <= 0) begin
          if (deficit_burst > 0 && burst_surely_waiting && lenient) deficit_burst = 0;
          if (deficit_burst > 0 && burst_surely_waiting) begin
            last_error = $sformatf("refill for the busy VC while the waiting burst VC held deficit %0d",
                                   deficit_burst);
            return 1'b0;
          end
          refill(burst_waiting);
        end
        deficit_busy -= length;
      end
      return 1'b1;
    endfunction

    // The burst VC's queue emptied: a positive deficit clears, a debt is kept
    function void burst_empty();
      if (deficit_burst > 0) deficit_burst = 0;
    endfunction

    // A link reset clears every deficit
    function void link_reset();
      deficit_busy = 0;
      deficit_burst = 0;
    endfunction

    // The model starts from unknown deficits and aligns itself during the first burst
    function void align_done();
      lenient = 1'b0;
    endfunction
  endclass

endpackage
