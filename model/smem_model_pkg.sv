`timescale 1ns/1ps

// Reference model of Titania-SMEM as seen at its ports. The testbench feeds it
// every push, AR, R beat, release and FULL edge and it checks them against the
// semaphore, descriptor and bank rules, and holds the expected tile contents.
package smem_model_pkg;

  localparam int NUM_TILES = 8;
  localparam int NUM_SEMAPHORES = 8;
  localparam int NUM_BANKS = 16;
  localparam int TILE_WORDS = 4096;
  localparam int BUFFER_WORDS = 512;
  localparam int BLOCK_WORDS = 8;
  localparam int BUFFER_BLOCKS = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_OUTSTANDING = 32;
  localparam logic [8:0] MULTICAST_ID = 9'h100;
  localparam real CORE_PERIOD_NS = 0.909;

  // The interface gives no bound from the last R beat to FULL. We allow the
  // return FIFO and network, a bank queue held to its 16-cycle age limit and
  // the two edges of op_sem_full, with room to spare.
  localparam real FULL_BOUND_NS = 100 * CORE_PERIOD_NS;

  // A beat accepted on AXI reaches the tile's fill port within 56 cycles
  // (return FIFO backlog, crossing and network), and after 24 more cycles
  // without fill no bank is withheld. Reads launched later are quiet.
  localparam real QUIET_NS = 80 * CORE_PERIOD_NS;

  // Descriptors pushed this long before a fab reset count as delivered; later
  // ones may have been dropped in the descriptor FIFO.
  localparam real DELIVERY_NS = 64 * 2.5;

  typedef enum int {
    PUSH_ACCEPTED = 0,
    PUSH_INVALID = 1,
    PUSH_QUEUE_FULL = 2,
    PUSH_NOT_READY = 3,
    PUSH_ACCEPTED_OR_FULL = 4,
    PUSH_ACCEPTED_OR_NOT_READY = 5
  } push_result_e;

  typedef enum int {
    SEM_EMPTY,
    SEM_FILLING,
    SEM_COMPLETE,
    SEM_FULL
  } semaphore_state_e;

  // Error reporting shared with the testbench
  int error_count = 0;
  int note_count = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("%0.3f ns ERROR %s", $realtime, message);
    end
  endfunction

  function automatic void report_note(string message);
    note_count++;
    if (note_count <= 40) begin
      $display("%0.3f ns NOTE %s", $realtime, message);
    end
  endfunction

  // NoC memory: every 64-bit word is a function of its own address
  function automatic logic [63:0] noc_word(logic [47:0] address);
    logic [47:0] aligned;
    aligned = {address[47:3], 3'b000};
    return {aligned[31:0] ^ 32'hC3A5_96F0, aligned[47:32], aligned[15:3], 3'b101};
  endfunction

  function automatic logic [255:0] noc_beat(logic [47:0] address);
    logic [255:0] beat;
    for (int i = 0; i < 4; i++) begin
      beat[64*i +: 64] = noc_word(address + 48'(8 * i));
    end
    return beat;
  endfunction

  // Bank map of a tile: word w of row r of buffer b is in bank (w + r + 2b)
  // mod 16, and a 16-byte operand read uses two neighbouring banks
  class bank_map;
    static function int bank_of_word(int word_index);
      int word;
      int row;
      int buffer;
      word = word_index % 16;
      row = (word_index / 16) % 256;
      buffer = row / 32;
      if (NUM_BANKS == 16) begin
        return (word + row + 2 * buffer) % 16;
      end
      return (word / 2 + row + buffer) % 8;
    endfunction

    static function logic [15:0] read_banks(logic [10:0] address);
      logic [15:0] mask;
      mask = '0;
      mask[bank_of_word(2 * int'(address))] = 1'b1;
      mask[bank_of_word(2 * int'(address) + 1)] = 1'b1;
      return mask;
    endfunction

    static function bit reads_meet(logic [10:0] first, logic [10:0] second);
      return (read_banks(first) & read_banks(second)) != '0;
    endfunction
  endclass

  class descriptor;
    static int serial_counter;
    int serial = 0;
    logic [47:0] source;
    int row_length = 0;
    int row_count = 0;
    logic [23:0] stride;
    int buffer = 0;
    int offset = 0;
    int semaphore = 0;
    bit post = 0;
    bit multicast = 0;
    int tile = 0;

    int next_index = 0;
    int closed_reads = 0;
    bit started = 0;
    bit droppable = 0;
    bit gap_allowed = 0;
    bit cancelled = 0;
    bit lost_reads = 0;
    real accepted_ns = 0;

    function new(logic [47:0] source, int row_length, int row_count, logic [23:0] stride,
                 int buffer, int offset, int semaphore, bit post, bit multicast, int tile);
      this.source = source;
      this.row_length = row_length;
      this.row_count = row_count;
      this.stride = stride;
      this.buffer = buffer;
      this.offset = offset;
      this.semaphore = semaphore;
      this.post = post;
      this.multicast = multicast;
      this.tile = tile;
      serial_counter++;
      serial = serial_counter;
    endfunction

    function int total_reads();
      return row_length * row_count;
    endfunction

    function bit invalid();
      return source[5:0] != 6'd0 || row_length == 0 || row_count == 0
             || offset + row_length * row_count > BUFFER_BLOCKS;
    endfunction

    function logic [47:0] read_address(int index);
      logic [47:0] blocks;
      blocks = 48'(index / row_length) * 48'(stride) + 48'(index % row_length);
      return source + (blocks << 6);
    endfunction

    function int first_word(int index);
      return buffer * BUFFER_WORDS + (offset + index) * BLOCK_WORDS;
    endfunction

    function int queue_index();
      return multicast ? 1 : 0;
    endfunction

    function logic [7:0] tile_mask();
      return multicast ? 8'hFF : 8'(1 << tile);
    endfunction

    function string name();
      return $sformatf("D%0d(%s t%0d buf%0d sem%0d%s)", serial, multicast ? "mc" : "uni",
                       tile, buffer, semaphore, post ? " post" : "");
    endfunction

    // Staging register images
    function logic [31:0] reg_src_lo();
      return source[31:0];
    endfunction

    function logic [31:0] reg_src_hi();
      return {16'h0, source[47:32]};
    endfunction

    function logic [31:0] reg_shape();
      return {9'h0, 7'(row_count), 9'h0, 7'(row_length)};
    endfunction

    function logic [31:0] reg_stride();
      return {8'h0, stride};
    endfunction

    function logic [31:0] reg_dest();
      return {1'b0, 3'(tile), 3'b0, multicast, 3'b0, post, 1'b0, 3'(semaphore),
              2'b0, 6'(offset), 5'b0, 3'(buffer)};
    endfunction
  endclass

  // One AXI read as issued by the cluster
  class fill_read;
    descriptor owner;
    int index = 0;
    logic [7:0] tiles;
    logic [47:0] address;
    logic [8:0] id;
    bit failed = 0;
    bit orphan = 0;
    bit stray = 0;
    bit closed = 0;
  endclass

  class semaphore_record;
    semaphore_state_e state;
    bit posted = 0;
    bit failed = 0;
    int filler_queue = 0;
    int open_reads = 0;
    descriptor fillers[$];
    int pending_words[$];
    logic [63:0] pending_values[$];
    real full_due_ns = 0;

    function void clear();
      state = SEM_EMPTY;
      posted = 0;
      failed = 0;
      open_reads = 0;
      fillers.delete();
      pending_words.delete();
      pending_values.delete();
      full_due_ns = 0;
    endfunction
  endclass

  class cluster_model;
    semaphore_record semaphores[NUM_TILES][NUM_SEMAPHORES];
    descriptor unicast_list[NUM_TILES][$];
    descriptor multicast_list[$];
    fill_read open_reads[$];
    logic [63:0] memory[NUM_TILES][TILE_WORDS];
    bit defined[NUM_TILES][TILE_WORDS];

    // Expected register state
    logic [7:0] failed_record[NUM_TILES];
    bit release_error[NUM_TILES];
    int full_count[NUM_TILES];
    bit status_invalid = 0;
    bit status_refused = 0;
    bit status_full = 0;

    // The fab side counts FULL events only while the descriptor crossing is
    // open, so one that comes during a fab reset or before the crossing has
    // reopened after it may be missed. STATUS[8] follows a FULL edge two to
    // four fabric cycles late.
    bit status_full_unsure = 0;
    real full_events_open_ns = 0;
    real last_full_ns = -1.0e6;
    int accepted_pushes = 0;

    int outstanding[NUM_TILES];
    int outstanding_peak[NUM_TILES];
    int orphan_reads = 0;
    int orphans_seen = 0;
    bit core_in_reset = 0;
    bit core_leaving_reset = 0;
    real last_fill_ns[NUM_TILES];
    int reads_issued = 0;
    int beats_accepted = 0;

    function new();
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < NUM_SEMAPHORES; s++) begin
          semaphores[t][s] = new();
          semaphores[t][s].clear();
        end
        last_fill_ns[t] = -1.0e6;
      end
      forget_tiles();
    endfunction

    function void forget_tiles();
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int w = 0; w < TILE_WORDS; w++) begin
          defined[t][w] = 0;
          memory[t][w] = '0;
        end
        failed_record[t] = '0;
        release_error[t] = 0;
        full_count[t] = 0;
        outstanding[t] = 0;
      end
    endfunction

    // Pushes

    function int unstarted(int tile, int queue_index, bit certain_only);
      int count;
      count = 0;
      if (queue_index == 0) begin
        foreach (unicast_list[tile][i]) begin
          if (!unicast_list[tile][i].started && !(certain_only && unicast_list[tile][i].droppable)) begin
            count++;
          end
        end
      end else begin
        foreach (multicast_list[i]) begin
          if (!multicast_list[i].started && !(certain_only && multicast_list[i].droppable)) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function bit blocked(descriptor d, int tile);
      semaphore_record sem;
      sem = semaphores[tile][d.semaphore];
      return sem.state == SEM_FULL || sem.state == SEM_COMPLETE
             || (sem.state == SEM_FILLING && (sem.posted || sem.filler_queue != d.queue_index()));
    endfunction

    // True when the oldest waiting descriptor of the queue cannot start, so
    // nothing behind it can leave the queue either
    function bit head_blocked(int tile, int queue_index);
      if (queue_index == 0) begin
        foreach (unicast_list[tile][i]) begin
          if (!unicast_list[tile][i].started && !unicast_list[tile][i].droppable) begin
            return blocked(unicast_list[tile][i], tile);
          end
        end
      end else begin
        foreach (multicast_list[i]) begin
          if (!multicast_list[i].started && !multicast_list[i].droppable) begin
            return blocked(multicast_list[i], tile);
          end
        end
      end
      return 0;
    endfunction

    function int expected_push(descriptor d);
      bit full_certain;
      bit full_possible;
      if (d.invalid()) begin
        return PUSH_INVALID;
      end
      if (core_in_reset) begin
        return PUSH_NOT_READY;
      end
      if (core_leaving_reset) begin
        return PUSH_ACCEPTED_OR_NOT_READY;
      end
      full_certain = 0;
      full_possible = 0;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (d.tile_mask()[t]) begin
          if (unstarted(t, d.queue_index(), 0) >= QUEUE_DEPTH) begin
            full_possible = 1;
          end
          if (unstarted(t, d.queue_index(), 1) >= QUEUE_DEPTH && head_blocked(t, d.queue_index())) begin
            full_certain = 1;
          end
        end
      end
      if (full_certain) begin
        return PUSH_QUEUE_FULL;
      end
      if (full_possible) begin
        return PUSH_ACCEPTED_OR_FULL;
      end
      return PUSH_ACCEPTED;
    endfunction

    function void push_done(descriptor d, int result);
      case (result)
        PUSH_ACCEPTED: begin
          accepted_pushes++;
          d.accepted_ns = $realtime;
          if (d.multicast) begin
            multicast_list.push_back(d);
          end else begin
            unicast_list[d.tile].push_back(d);
          end
        end
        PUSH_INVALID: status_invalid = 1;
        default: status_refused = 1;
      endcase
    endfunction

    function int queue_level(int tile, int queue_index);
      return unstarted(tile, queue_index, 0);
    endfunction

    // Reads on AXI

    function void start_descriptor(descriptor d);
      semaphore_record sem;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (d.tile_mask()[t]) begin
          sem = semaphores[t][d.semaphore];
          if (!(sem.state == SEM_EMPTY
                || (sem.state == SEM_FILLING && sem.filler_queue == d.queue_index() && !sem.posted))) begin
            report_error($sformatf("tile %0d: %s started while its semaphore was %s%s", t, d.name(),
                                   sem.state.name(), sem.posted ? " and posted" : ""));
          end
          if (sem.state != SEM_FILLING) begin
            sem.failed = 0;
          end
          sem.state = SEM_FILLING;
          sem.filler_queue = d.queue_index();
          if (d.post) begin
            sem.posted = 1;
          end
          sem.fillers.push_back(d);
        end
      end
      d.started = 1;
      d.droppable = 0;
    endfunction

    // Descriptors of one queue start in order: an older one that has not
    // issued yet must have started too, which its semaphore has to allow.
    function void start_in_order(descriptor d);
      descriptor list[$];
      list = d.multicast ? multicast_list : unicast_list[d.tile];
      foreach (list[i]) begin
        if (list[i] == d) begin
          break;
        end
        if (!list[i].started && !list[i].droppable && !list[i].cancelled) begin
          for (int t = 0; t < NUM_TILES; t++) begin
            if (list[i].tile_mask()[t] && blocked(list[i], t)) begin
              report_error($sformatf("tile %0d: %s started ahead of %s, which waits on its semaphore",
                                     t, d.name(), list[i].name()));
            end
          end
          start_descriptor(list[i]);
        end
      end
      start_descriptor(d);
    endfunction

    function void lose_reads(descriptor d, int count);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (d.tile_mask()[t]) begin
          semaphores[t][d.semaphore].failed = 1;
        end
      end
      d.closed_reads += count;
      d.lost_reads = 1;
    endfunction

    function fill_read read_issued(logic [8:0] id, logic [47:0] address);
      fill_read read;
      descriptor found;
      int index;
      int tile;
      read = new();
      read.id = id;
      read.address = address;
      reads_issued++;
      found = null;
      if (id == MULTICAST_ID) begin
        read.tiles = 8'hFF;
        foreach (multicast_list[i]) begin
          if (match(multicast_list[i], address, index)) begin
            found = multicast_list[i];
            break;
          end
        end
        if (found != null && !found.started) begin
          start_in_order(found);
        end
      end else if (id[8]) begin
        report_error($sformatf("AR ID 0x%03h: multicast reads must use ID 0x100", id));
        read.stray = 1;
        return read;
      end else begin
        tile = int'(id[7:5]);
        read.tiles = 8'(1 << tile);
        foreach (unicast_list[tile][i]) begin
          if (match(unicast_list[tile][i], address, index)) begin
            found = unicast_list[tile][i];
            break;
          end
        end
        if (found != null && !found.started) begin
          start_in_order(found);
        end
      end
      if (found == null) begin
        report_error($sformatf("AR 0x%012h ID 0x%03h is no read of an accepted descriptor", address, id));
        read.stray = 1;
        return read;
      end
      if (index > found.next_index) begin
        lose_reads(found, index - found.next_index);
      end
      found.gap_allowed = 0;
      found.next_index = index + 1;
      read.owner = found;
      read.index = index;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (read.tiles[t]) begin
          semaphore_record sem;
          sem = semaphores[t][found.semaphore];
          sem.open_reads++;
          outstanding[t]++;
          if (outstanding[t] > outstanding_peak[t]) begin
            outstanding_peak[t] = outstanding[t];
          end
          if (outstanding[t] > MAX_OUTSTANDING) begin
            report_error($sformatf("tile %0d has %0d reads outstanding on AXI", t, outstanding[t]));
          end
          for (int w = 0; w < BLOCK_WORDS; w++) begin
            int word = 0;
            word = found.first_word(index) + w;
            defined[t][word] = 0;
            sem.pending_words.push_back(word);
            sem.pending_values.push_back(noc_word(address + 48'(8 * w)));
          end
        end
      end
      open_reads.push_back(read);
      return read;
    endfunction

    // Next expected read of d, or after a NoC reset any later one (the reads
    // between were lost in the AR FIFO)
    function bit match(descriptor d, logic [47:0] address, output int index);
      index = -1;
      if (d.cancelled || d.next_index >= d.total_reads()) begin
        return 0;
      end
      if (d.read_address(d.next_index) == address) begin
        index = d.next_index;
        return 1;
      end
      if (d.gap_allowed) begin
        for (int i = d.next_index + 1; i < d.total_reads(); i++) begin
          if (d.read_address(i) == address) begin
            index = i;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // An AR presented before a core reset: its beats are accepted and dropped
    function fill_read orphan_issued(logic [8:0] id, logic [47:0] address);
      fill_read read;
      read = new();
      read.id = id;
      read.address = address;
      read.orphan = 1;
      read.tiles = id[8] ? 8'hFF : 8'(1 << id[7:5]);
      orphan_reads++;
      orphans_seen++;
      open_reads.push_back(read);
      return read;
    endfunction

    function void beat_accepted(fill_read read, int beat, logic [1:0] response);
      beats_accepted++;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (read.tiles[t]) begin
          last_fill_ns[t] = $realtime;
        end
      end
      if (read.closed) begin
        report_error($sformatf("R beat for read 0x%012h after its last beat", read.address));
        return;
      end
      if (response >= 2'd2) begin
        read.failed = 1;
      end
      if (beat == 1) begin
        close_read(read);
      end
    endfunction

    function void close_read(fill_read read);
      read.closed = 1;
      foreach (open_reads[i]) begin
        if (open_reads[i] == read) begin
          open_reads.delete(i);
          break;
        end
      end
      if (read.stray) begin
        return;
      end
      if (read.orphan) begin
        orphan_reads--;
        return;
      end
      read.owner.closed_reads++;
      for (int t = 0; t < NUM_TILES; t++) begin
        if (read.tiles[t]) begin
          semaphore_record sem;
          sem = semaphores[t][read.owner.semaphore];
          sem.open_reads--;
          outstanding[t]--;
          if (read.failed) begin
            sem.failed = 1;
          end
          settle(t, read.owner.semaphore);
        end
      end
    endfunction

    // A posted fill ends once its descriptors have issued every read and no
    // read is open: FULL is due, or EMPTY with a failed record
    function void settle(int tile, int semaphore);
      semaphore_record sem;
      sem = semaphores[tile][semaphore];
      if (sem.state != SEM_FILLING || !sem.posted || sem.open_reads != 0) begin
        return;
      end
      foreach (sem.fillers[i]) begin
        if (sem.fillers[i].closed_reads < sem.fillers[i].total_reads()) begin
          return;
        end
      end
      if (sem.failed) begin
        failed_record[tile][semaphore] = 1'b1;
        sem.clear();
      end else begin
        sem.state = SEM_COMPLETE;
        sem.full_due_ns = $realtime + FULL_BOUND_NS;
      end
    endfunction

    // Semaphore edges seen by the MAC sequencers

    function void full_seen(int tile, int semaphore);
      semaphore_record sem;
      sem = semaphores[tile][semaphore];
      if (sem.state != SEM_COMPLETE) begin
        report_error($sformatf("tile %0d semaphore %0d went FULL while %s%s", tile, semaphore,
                               sem.state.name(), sem.failed ? " and failed" : ""));
      end
      foreach (sem.pending_words[i]) begin
        memory[tile][sem.pending_words[i]] = sem.pending_values[i];
        defined[tile][sem.pending_words[i]] = 1;
      end
      sem.clear();
      sem.state = SEM_FULL;
      full_count[tile]++;
      last_full_ns = $realtime;
      if ($realtime < full_events_open_ns) begin
        status_full_unsure = 1;
      end else begin
        status_full = 1;
      end
    endfunction

    function void release_seen(int tile, int semaphore);
      semaphore_record sem;
      sem = semaphores[tile][semaphore];
      if (sem.state == SEM_FULL) begin
        sem.clear();
      end else begin
        release_error[tile] = 1;
      end
    endfunction

    // TILE_STATUS[t]: a write clears the failed bits [7:0] and the release
    // error bit [8] that it sets to 1; the other fields are read-only
    function void tile_status_written(int tile, logic [31:0] value);
      failed_record[tile] &= ~value[7:0];
      if (value[8]) begin
        release_error[tile] = 0;
      end
    endfunction

    function bit is_full(int tile, int semaphore);
      return semaphores[tile][semaphore].state == SEM_FULL;
    endfunction

    function void expected_word(int tile, int word, output bit known, output logic [63:0] value);
      known = defined[tile][word];
      value = memory[tile][word];
    endfunction

    // Resets

    function void core_reset();
      foreach (open_reads[i]) begin
        if (!open_reads[i].orphan) begin
          open_reads[i].orphan = 1;
          open_reads[i].owner = null;
          orphan_reads++;
          orphans_seen++;
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        foreach (unicast_list[t][i]) begin
          unicast_list[t][i].cancelled = 1;
        end
        unicast_list[t].delete();
        for (int s = 0; s < NUM_SEMAPHORES; s++) begin
          semaphores[t][s].clear();
        end
      end
      foreach (multicast_list[i]) begin
        multicast_list[i].cancelled = 1;
      end
      multicast_list.delete();
      forget_tiles();
    endfunction

    function void noc_reset();
      fill_read lost[$];
      lost = open_reads;
      foreach (lost[i]) begin
        lost[i].failed = 1;
        close_read(lost[i]);
      end
      orphan_reads = 0;
      for (int t = 0; t < NUM_TILES; t++) begin
        outstanding[t] = 0;
        foreach (unicast_list[t][i]) begin
          unicast_list[t][i].gap_allowed = 1;
        end
      end
      foreach (multicast_list[i]) begin
        multicast_list[i].gap_allowed = 1;
      end
    endfunction

    // Reads lost in the AR FIFO by a NoC reset show only as a gap before a
    // later read of their descriptor. Once no read has been issued for a
    // while, the reads still missing at the end of a descriptor are taken as
    // lost too. Returns their number.
    function int lose_missing_reads();
      descriptor all[$];
      int count;
      count = 0;
      for (int t = 0; t < NUM_TILES; t++) begin
        all = {all, unicast_list[t]};
      end
      all = {all, multicast_list};
      foreach (all[i]) begin
        if (all[i].started && all[i].gap_allowed && all[i].next_index < all[i].total_reads()) begin
          count += all[i].total_reads() - all[i].next_index;
          lose_reads(all[i], all[i].total_reads() - all[i].next_index);
          all[i].next_index = all[i].total_reads();
          for (int t = 0; t < NUM_TILES; t++) begin
            if (all[i].tile_mask()[t]) begin
              settle(t, all[i].semaphore);
            end
          end
        end
      end
      return count;
    endfunction

    function void fab_reset();
      for (int t = 0; t < NUM_TILES; t++) begin
        foreach (unicast_list[t][i]) begin
          if (!unicast_list[t][i].started && $realtime - unicast_list[t][i].accepted_ns < DELIVERY_NS) begin
            unicast_list[t][i].droppable = 1;
          end
        end
      end
      foreach (multicast_list[i]) begin
        if (!multicast_list[i].started && $realtime - multicast_list[i].accepted_ns < DELIVERY_NS) begin
          multicast_list[i].droppable = 1;
        end
      end
      status_invalid = 0;
      status_refused = 0;
      status_full = 0;
      status_full_unsure = 0;
      full_events_open_ns = 1.0e12;
      accepted_pushes = 0;
    endfunction

    // A descriptor that a fab reset dropped from the descriptor FIFO
    function void drop_descriptor(descriptor d);
      if (d.started) begin
        report_error($sformatf("%s counted as dropped after it had started", d.name()));
        return;
      end
      d.cancelled = 1;
      if (d.multicast) begin
        foreach (multicast_list[i]) begin
          if (multicast_list[i] == d) begin
            multicast_list.delete(i);
            break;
          end
        end
      end else begin
        foreach (unicast_list[d.tile][i]) begin
          if (unicast_list[d.tile][i] == d) begin
            unicast_list[d.tile].delete(i);
            break;
          end
        end
      end
    endfunction

    // The words of one read of a failed fill that returned without error are
    // in the banks, and stay there until written again
    function void words_landed(descriptor d, int index);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (d.tile_mask()[t]) begin
          for (int w = 0; w < BLOCK_WORDS; w++) begin
            memory[t][d.first_word(index) + w] = noc_word(d.read_address(index) + 48'(8 * w));
            defined[t][d.first_word(index) + w] = 1;
          end
        end
      end
    endfunction

    // A read lost to a NoC reset before any of its beats was accepted wrote
    // nothing, so its block keeps the data it held. For blocks whose data the
    // model knew before the read was issued.
    function void words_kept(descriptor d, int index);
      for (int t = 0; t < NUM_TILES; t++) begin
        if (d.tile_mask()[t]) begin
          for (int w = 0; w < BLOCK_WORDS; w++) begin
            defined[t][d.first_word(index) + w] = 1;
          end
        end
      end
    endfunction

    // Checks in time and at the end

    function void check_deadlines();
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < NUM_SEMAPHORES; s++) begin
          if (semaphores[t][s].state == SEM_COMPLETE && semaphores[t][s].full_due_ns < $realtime) begin
            report_error($sformatf("tile %0d semaphore %0d not FULL %0.1f ns after its last beat",
                                   t, s, FULL_BOUND_NS));
            semaphores[t][s].full_due_ns = 1.0e12;
          end
        end
      end
    endfunction

    // No read open, no FULL due, and every started descriptor done
    function bit settled();
      if (open_reads.size() != 0) begin
        return 0;
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        foreach (unicast_list[t][i]) begin
          if (unicast_list[t][i].started && unicast_list[t][i].closed_reads < unicast_list[t][i].total_reads()) begin
            return 0;
          end
        end
      end
      foreach (multicast_list[i]) begin
        if (multicast_list[i].started && multicast_list[i].closed_reads < multicast_list[i].total_reads()) begin
          return 0;
        end
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < NUM_SEMAPHORES; s++) begin
          if (semaphores[t][s].state == SEM_COMPLETE) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void final_check();
      descriptor all[$];
      for (int t = 0; t < NUM_TILES; t++) begin
        all = {all, unicast_list[t]};
      end
      all = {all, multicast_list};
      foreach (all[i]) begin
        if (all[i].droppable && !all[i].started) begin
          continue;
        end
        if (all[i].closed_reads < all[i].total_reads()) begin
          if (all[i].gap_allowed && all[i].started) begin
            report_note($sformatf("%s: reads after a NoC reset could not be told apart", all[i].name()));
          end else begin
            report_error($sformatf("%s ended with %0d of %0d reads issued and %0d closed", all[i].name(),
                                   all[i].next_index, all[i].total_reads(), all[i].closed_reads));
          end
        end
      end
      foreach (open_reads[i]) begin
        report_error($sformatf("read 0x%012h ID 0x%03h never returned", open_reads[i].address,
                               open_reads[i].id));
      end
      for (int t = 0; t < NUM_TILES; t++) begin
        for (int s = 0; s < NUM_SEMAPHORES; s++) begin
          if (semaphores[t][s].state == SEM_COMPLETE) begin
            report_error($sformatf("tile %0d semaphore %0d never went FULL", t, s));
          end
        end
      end
    endfunction
  endclass

endpackage
