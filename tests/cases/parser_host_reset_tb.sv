`timescale 1ns/1ps

// Stream parser against host resets in mid-transfer, one case a run.
module tb_parser_host_reset;

  import hamlet_fbdec_pkg::*;

  // CLOCK AND BOUNDS
  localparam real CORE_PERIOD = 7.692;
  localparam int  LINK_DOWN_CYCLES = 100;
  localparam int  CORE_RESET_CYCLES = 10;
  localparam int  DISPATCH_BOUND = 500;
  localparam int  START_ATTEMPTS = 40;
  localparam int  START_SPACING = 20;
  localparam int  HEADER_BYTES = 6;
  localparam int  RUN_BOUND = 2000000;

  // PARSER PORTS
  logic                   clk_core = 1'b0;
  logic                   rst_core_n = 1'b0;
  logic                   byte_valid;
  logic                   byte_ready;
  logic [7:0]             byte_data = '0;
  logic                   host_link_up = 1'b0;
  logic                   stream_start = 1'b0;
  logic                   stream_enabled;
  logic [LANES-1:0]       tile_valid;
  logic [LANES-1:0]       tile_ready = '1;
  logic [LANES-1:0][4:0]  tile_x;
  logic [LANES-1:0][4:0]  tile_y;
  logic [LANES-1:0]       tile_delta;
  logic [LANES-1:0][15:0] tile_length;
  logic [LANES-1:0]       payload_valid;
  logic [LANES-1:0]       payload_ready = '1;
  logic [LANES-1:0][63:0] payload_data;
  logic [LANES-1:0][7:0]  ring_free_words;
  logic [LANES-1:0]       lane_idle = '1;
  logic [LANES-1:0]       table_write;
  logic [LANES-1:0][7:0]  table_address;
  logic [LANES-1:0][31:0] table_data;
  logic [LANES-1:0]       limit_write;
  logic [LANES-1:0][1:0]  limit_context;
  logic [LANES-1:0][3:0]  limit_length;
  logic [LANES-1:0][12:0] limit_value;
  logic [LANES-1:0][7:0]  limit_offset;
  logic                   tile_done_valid = 1'b0;
  logic [4:0]             tile_done_x = '0;
  logic [4:0]             tile_done_y = '0;
  logic                   combiner_idle = 1'b1;
  logic                   sdram_link_up = 1'b1;
  logic                   sdram_quiet = 1'b1;
  logic                   status_bad_packet;
  logic                   status_core_dropped;
  logic                   status_stream_stopped;

  logic source_valid = 1'b0;

  // The host FIFO is empty while the link is down, so the source is gated here as well as flushed.
  assign byte_valid = host_link_up && source_valid;
  assign ring_free_words = {LANES{8'(RING_WORDS)}};

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  stream_parser dut (.*);

  // PACKETS
  typedef enum {HELD_UNKNOWN, HELD_DECODED, HELD_LOST} held_outcome_t;

  class packet;
    string         name;
    bit            is_tile;
    int            x;
    int            y;
    bit            delta;
    int            length;
    logic [7:0]    bytes[$];
    int            taken;            // bytes the parser has taken from the source
    bit            held_at_cut;      // last taken byte still in the input register when the link fell
    held_outcome_t held_outcome;     // whether the parser used that byte, once a port shows it
    bit            lost;             // in flight at a core reset
    int            descriptors;
    int            descriptor_length;
    bit            descriptor_delta;
    int            lane;
    int            words_due;
    logic [63:0]   words[$];
    bit            done;

    function bit position_valid();
      return x < TILE_COLUMNS && y < TILE_ROWS;
    endfunction

    // A held byte counts as never sent until a port shows that the parser used it.
    function int decoded();
      return taken - (held_at_cut && held_outcome != HELD_DECODED);
    endfunction

    function int decoded_at_most();
      return taken - (held_at_cut && held_outcome == HELD_LOST);
    endfunction

    function bit header_decoded();
      return is_tile && decoded() >= HEADER_BYTES;
    endfunction

    function bit accepted();
      return header_decoded() && position_valid();
    endfunction

    function bit may_be_accepted();
      return is_tile && position_valid() && decoded_at_most() >= HEADER_BYTES;
    endfunction

    // True while the header is complete only if the held byte was used.
    function bit header_open();
      return is_tile && held_at_cut && held_outcome == HELD_UNKNOWN && taken == HEADER_BYTES;
    endfunction

    function int payload_decoded();
      return (decoded() > HEADER_BYTES) ? decoded() - HEADER_BYTES : 0;
    endfunction

    // A held payload byte reaches the lane either with its own value or as zero.
    function void resolve_from_words();
      int         payload_index;
      logic [7:0] value;
      if (!is_tile || !held_at_cut || held_outcome != HELD_UNKNOWN || taken <= HEADER_BYTES)
        return;
      payload_index = taken - 1 - HEADER_BYTES;
      if (words.size() <= payload_index / 8)
        return;
      value = words[payload_index / 8][8 * (payload_index % 8) +: 8];
      if (value === bytes[taken - 1])
        held_outcome = HELD_DECODED;
      else if (value === 8'h00)
        held_outcome = HELD_LOST;
    endfunction

    // Bytes past the cut must arrive as zero.
    function string payload_difference();
      logic [7:0] expected;
      if (words.size() != (length + 7) / 8)
        return $sformatf("%0d words instead of %0d", words.size(), (length + 7) / 8);
      for (int index = 0; index < length; index++) begin
        expected = (index < payload_decoded()) ? bytes[HEADER_BYTES + index] : 8'h00;
        if (words[index / 8][8 * (index % 8) +: 8] !== expected)
          return $sformatf("byte %0d is %h instead of %h", index, words[index / 8][8 * (index % 8) +: 8], expected);
      end
      return "";
    endfunction

    function bit payload_matches();
      return payload_difference() == "";
    endfunction

    function bit partial(int count);
      return count > 0 && count < bytes.size();
    endfunction
  endclass

  // TEST STATE
  packet packets[$];                 // every packet of the case, in stream order
  packet source[$];                  // packets not yet wholly taken
  packet lane_tiles[LANES][$];
  packet done_queue[$];
  bit    hold_done = 1'b0;
  int    cycle;
  int    packet_count;

  string case_name;
  int    failures;
  int    case_failures;

  int    unexpected_descriptors;
  int    position_conflicts;
  int    out_of_order;
  int    unexpected_words;
  int    ready_while_stopped;
  int    stopped_flag_misses;
  int    table_writes_while_busy;
  int    table_writes[LANES];
  bit    stopped_window;
  int    stopped_since;
  bit    link_cut;
  packet cut_packets[$];             // packets begun but not wholly decoded at the last cut
  bit    core_dropped_after_cut;
  bit    bad_packet_seen;

  // INPUT REGISTER MODEL
  // Taken from the byte handshake alone. A byte taken at one edge stays in the register until an edge with
  // byte_ready high, because ready is high only when the register is empty or its byte is used in that cycle.
  packet held_packet;                // owner of the byte in the input register, null when empty
  int    held_index;
  packet cut_packet;                 // owner of the byte in the register at the last cut
  int    cut_index;

  function automatic void note_payload(packet tile);
    if (tile.descriptors > 0 && !tile.payload_matches())
      $display("%s: %s payload: %s", case_name, tile.name, tile.payload_difference());
  endfunction

  function automatic void check(string label, bit ok);
    $display("%s: %s: %s", case_name, label, ok ? "PASS" : "FAIL");
    if (!ok) begin
      failures++;
      case_failures++;
    end
  endfunction

  // PACKET BUILDERS
  function automatic packet offer_tile(string name, int x, int y, int length);
    packet tile;
    tile = new();
    packet_count++;
    tile.name = name;
    tile.is_tile = 1'b1;
    tile.x = x;
    tile.y = y;
    tile.delta = packet_count[0];
    tile.length = length;
    tile.bytes = '{PACKET_TILE, 8'(x), 8'(y), {7'b0, tile.delta}, 8'(length), 8'(length >> 8)};
    for (int index = 0; index < length; index++)
      tile.bytes.push_back(8'((packet_count * 29 + index * 7) % 251 + 1));
    packets.push_back(tile);
    source.push_back(tile);
    return tile;
  endfunction

  function automatic packet offer_table();
    packet load;
    load = new();
    packet_count++;
    load.name = "table packet";
    load.bytes = '{PACKET_TABLE};
    for (int index = 1; index < TABLE_PACKET_BYTES; index++)
      load.bytes.push_back(8'(index * 5 + 3));
    packets.push_back(load);
    source.push_back(load);
    return load;
  endfunction

  // LANE MODEL
  // A descriptor whose length fits a later tile at the same position is credited to that tile, so a skipped tile
  // shows up as missing rather than as a wrong length.
  task automatic take_descriptor(int lane);
    packet match;
    int match_index;
    match = null;
    foreach (packets[index])
      if (packets[index].may_be_accepted() && !packets[index].lost && packets[index].descriptors == 0
          && packets[index].x == tile_x[lane] && packets[index].y == tile_y[lane]
          && (match == null || (match.length != tile_length[lane] && packets[index].length == tile_length[lane]))) begin
        match = packets[index];
        match_index = index;
      end

    if (match == null) begin
      unexpected_descriptors++;
      $display("%s: descriptor (%0d, %0d) length %0d on lane %0d at cycle %0d matches no waiting tile",
               case_name, tile_x[lane], tile_y[lane], tile_length[lane], lane, cycle);
      return;
    end

    for (int other = 0; other < LANES; other++)
      for (int index = 0; index < lane_tiles[other].size(); index++)
        if (lane_tiles[other][index].x == match.x && lane_tiles[other][index].y == match.y) begin
          position_conflicts++;
          $display("%s: %s dispatched at cycle %0d while its position is busy", case_name, match.name, cycle);
        end

    for (int index = match_index + 1; index < packets.size(); index++)
      if (packets[index].descriptors > 0 && packets[index].x == match.x && packets[index].y == match.y) begin
        out_of_order++;
        $display("%s: %s dispatched after a later tile at its position", case_name, match.name);
      end

    if (match.header_open())
      match.held_outcome = HELD_DECODED;
    match.descriptors++;
    match.descriptor_length = tile_length[lane];
    match.descriptor_delta = tile_delta[lane];
    match.lane = lane;
    match.words_due = (int'(tile_length[lane]) + 7) / 8;
    lane_tiles[lane].push_back(match);
    if (match.words_due == 0)
      done_queue.push_back(match);
  endtask

  task automatic take_word(int lane);
    packet target;
    target = null;
    for (int index = 0; index < lane_tiles[lane].size(); index++)
      if (target == null && lane_tiles[lane][index].words.size() < lane_tiles[lane][index].words_due)
        target = lane_tiles[lane][index];

    if (target == null) begin
      unexpected_words++;
      $display("%s: payload word %h on lane %0d at cycle %0d belongs to no tile", case_name, payload_data[lane], lane,
               cycle);
      return;
    end

    target.words.push_back(payload_data[lane]);
    target.resolve_from_words();
    if (target.words.size() == target.words_due)
      done_queue.push_back(target);
  endtask

  // MONITOR
  always @(posedge clk_core) begin
    cycle++;

    if (stopped_window) begin
      if (byte_ready === 1'b1) begin
        if (ready_while_stopped == 0)
          $display("%s: byte_ready high at cycle %0d before stream_start", case_name, cycle);
        ready_while_stopped++;
      end
      if (cycle > stopped_since + 2 && status_stream_stopped !== 1'b1)
        stopped_flag_misses++;
      if (stream_start && host_link_up && rst_core_n)
        stopped_window = 1'b0;
    end

    if (rst_core_n) begin
      if (byte_ready === 1'b1)
        held_packet = null;
      if (byte_valid && byte_ready) begin
        if (byte_data !== source[0].bytes[source[0].taken]) begin
          $display("%s: source out of step at cycle %0d", case_name, cycle);
          failures++;
        end
        held_packet = source[0];
        held_index = source[0].taken;
        source[0].taken++;
        if (source[0].taken == source[0].bytes.size())
          void'(source.pop_front());
      end

      if (status_core_dropped === 1'b1 && link_cut)
        core_dropped_after_cut = 1'b1;
      if (status_bad_packet === 1'b1)
        bad_packet_seen = 1'b1;

      for (int lane = 0; lane < LANES; lane++) begin
        if (tile_valid[lane] && tile_ready[lane])
          take_descriptor(lane);
        if (payload_valid[lane] && payload_ready[lane])
          take_word(lane);
        if (table_write[lane]) begin
          table_writes[lane]++;
          if (lane_idle !== '1)
            table_writes_while_busy++;
        end
      end
    end
  end

  // DRIVER
  // Inputs change on the falling edge so that the parser and the monitor see the same values.
  always @(negedge clk_core) begin
    packet finished;
    tile_done_valid = 1'b0;
    if (rst_core_n && !hold_done && done_queue.size() > 0) begin
      finished = done_queue.pop_front();
      finished.done = 1'b1;
      tile_done_valid = 1'b1;
      tile_done_x = 5'(finished.x);
      tile_done_y = 5'(finished.y);
      for (int index = 0; index < lane_tiles[finished.lane].size(); index++)
        if (lane_tiles[finished.lane][index] == finished) begin
          lane_tiles[finished.lane].delete(index);
          break;
        end
    end

    for (int lane = 0; lane < LANES; lane++)
      lane_idle[lane] = lane_tiles[lane].size() == 0;

    source_valid = source.size() > 0;
    if (source_valid)
      byte_data = source[0].bytes[source[0].taken];
  end

  // STIMULUS STEPS
  task automatic step();
    @(negedge clk_core);
    #1;
  endtask

  // The parser may still use the byte in its input register at the edge where it sees the link low, so that byte
  // stays open until a descriptor, a payload word or a status pulse shows which way it went.
  task automatic link_down();
    packet previous;
    host_link_up = 1'b0;
    cut_packets.delete();
    if (source.size() > 0 && source[0].taken > 0)
      cut_packets.push_back(source[0]);
    source.delete();

    cut_packet = held_packet;
    cut_index = held_index;
    if (held_packet != null) begin
      held_packet.held_at_cut = 1'b1;
      held_packet.held_outcome = HELD_UNKNOWN;
      if (cut_packets.size() == 0 || cut_packets[0] != held_packet)
        cut_packets.push_back(held_packet);
      $display("%s: packet byte %0d of %s in the input register at the cut", case_name, held_index,
               held_packet.name);
    end

    // A type byte waiting behind a tile whose descriptor is not yet out cannot be decoded at this edge, because
    // the parser finishes one packet before it starts the next.
    if (held_packet != null && held_index == 0) begin
      previous = null;
      foreach (packets[index])
        if (packets[index] == held_packet && index > 0)
          previous = packets[index - 1];
      if (previous != null && previous.accepted() && previous.descriptors == 0) begin
        held_packet.held_outcome = HELD_LOST;
        $display("%s: %s has no descriptor yet, so the type byte behind it is not decoded", case_name,
                 previous.name);
      end
    end

    held_packet = null;
    link_cut = 1'b1;
    core_dropped_after_cut = 1'b0;
    stopped_window = 1'b1;
    stopped_since = cycle;
  endtask

  task automatic link_up_later();
    repeat (LINK_DOWN_CYCLES) step();
    host_link_up = 1'b1;
  endtask

  // The lanes sit in the core domain and lose their tiles with the parser.
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    foreach (packets[index])
      if (packets[index].accepted() && !packets[index].done)
        packets[index].lost = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_tiles[lane].delete();
    done_queue.delete();
    source.delete();
    held_packet = null;
    tile_done_valid = 1'b0;
    stopped_window = 1'b1;
    stopped_since = cycle;
  endtask

  // Writes stream_start again while stream_stopped still reads 1, as the driver does.
  task automatic start_stream(int release_after = -1);
    bit started;
    int attempts;
    started = 1'b0;
    attempts = 0;
    fork
      while (!started && attempts < START_ATTEMPTS) begin
        step();
        stream_start = 1'b1;
        step();
        stream_start = 1'b0;
        attempts++;
        repeat (START_SPACING) step();
        started = status_stream_stopped === 1'b0;
      end
      if (release_after >= 0) begin
        repeat (release_after) step();
        hold_done = 1'b0;
      end
    join
    check("stream restarts on stream_start", started);
    if (attempts > 1)
      $display("%s: stream_start written %0d times", case_name, attempts);
  endtask

  task automatic wait_taken(packet target, int count, output bit reached);
    reached = 1'b0;
    for (int waited = 0; waited < DISPATCH_BOUND + target.bytes.size() && !reached; waited++) begin
      step();
      reached = target.taken >= count;
    end
  endtask

  // The parser's dispatch strobe is read only to time the link fall. Every result is judged at the ports.
  task automatic wait_dispatch_cycle(output bit reached);
    reached = 1'b0;
    for (int waited = 0; waited < DISPATCH_BOUND && !reached; waited++) begin
      step();
      reached = dut.dispatch_go === 1'b1;
    end
  endtask

  task automatic wait_words(packet target, int count, output bit reached);
    reached = 1'b0;
    for (int waited = 0; waited < DISPATCH_BOUND + 8 * count && !reached; waited++) begin
      step();
      reached = target.words.size() >= count;
    end
  endtask

  // CHECKS ON TILES
  task automatic expect_whole(packet tile, int bound = DISPATCH_BOUND);
    int waited;
    waited = 0;
    while (tile.descriptors == 0 && waited < bound) begin
      step();
      waited++;
    end
    check($sformatf("%s dispatched within %0d cycles", tile.name, bound), tile.descriptors > 0);
    if (tile.descriptors > 0)
      $display("%s: %s dispatched after %0d cycles", case_name, tile.name, waited);

    waited = 0;
    while (!tile.done && waited < bound) begin
      step();
      waited++;
    end
    note_payload(tile);
    check($sformatf("%s gets one descriptor and exactly its %0d payload bytes", tile.name, tile.length),
          tile.decoded() == tile.bytes.size() && tile.descriptors == 1 && tile.descriptor_length == tile.length
          && tile.descriptor_delta == tile.delta && tile.payload_matches() && tile.done);
  endtask

  task automatic wait_done(packet tile, int bound);
    int waited;
    waited = 0;
    while (!tile.done && waited < bound) begin
      step();
      waited++;
    end
    check($sformatf("%s dispatched and done within %0d cycles", tile.name, bound), tile.done);
  endtask

  // A tile whose last header byte was held and that has no descriptor once a later tile at its position is out
  // counts as cut in its header.
  function automatic void settle_header(packet tile);
    if (tile.header_open() && tile.position_valid() && tile.descriptors == 0)
      tile.held_outcome = HELD_LOST;
  endfunction

  task automatic check_cut_tile(packet tile);
    settle_header(tile);
    if (!tile.accepted()) begin
      check($sformatf("%s, cut after %0d decoded header bytes, has no descriptor", tile.name, tile.decoded()),
            tile.descriptors == 0);
      return;
    end
    check($sformatf("%s has one descriptor with length %0d", tile.name, tile.length),
          tile.descriptors == 1 && tile.descriptor_length == tile.length && tile.descriptor_delta == tile.delta);
    note_payload(tile);
    check($sformatf("%s has %0d payload words, zero from byte %0d", tile.name, (tile.length + 7) / 8,
                    tile.payload_decoded()),
          tile.payload_matches());
  endtask

  // The held byte may be used or lost, but its outcome must read the same at every port that shows it.
  task automatic check_held_byte();
    string outcome;
    if (cut_packet == null) begin
      check("a byte is in the input register at the cut", 1'b0);
      return;
    end
    settle_header(cut_packet);
    cut_packet.resolve_from_words();
    case (cut_packet.held_outcome)
      HELD_DECODED: outcome = "was decoded";
      HELD_LOST:    outcome = "was not decoded";
      default:      outcome = "shows at no port";
    endcase
    $display("%s: byte %0d of %s, in the input register at the cut, %s", case_name, cut_index, cut_packet.name,
             outcome);

    if (!cut_packet.is_tile || !cut_packet.position_valid() || cut_index < HEADER_BYTES - 1) begin
      check($sformatf("byte %0d of %s, in the input register at the cut, gives no descriptor", cut_index,
                      cut_packet.name),
            cut_packet.descriptors == 0);
      return;
    end

    if (cut_index == HEADER_BYTES - 1) begin
      check($sformatf("last header byte of %s, in the input register at the cut, %s", cut_packet.name,
                      "gives no descriptor or one with a zero payload"),
            (cut_packet.descriptors == 0) ? cut_packet.held_outcome == HELD_LOST
                                          : cut_packet.descriptors == 1 && cut_packet.held_outcome == HELD_DECODED
                                            && cut_packet.payload_matches());
      return;
    end

    check($sformatf("payload byte %0d of %s, in the input register at the cut, %s", cut_index - HEADER_BYTES,
                    cut_packet.name, "reaches its lane with its own value or as zero"),
          cut_packet.descriptors == 1 && cut_packet.held_outcome != HELD_UNKNOWN);
  endtask

  // Part of a packet counts as decoded only where it does so whichever way the held byte went. Where the two
  // outcomes differ, core_dropped may take either value.
  task automatic check_core_dropped();
    bit surely;
    bit possibly;
    surely = 1'b0;
    possibly = 1'b0;
    foreach (cut_packets[index]) begin
      cut_packets[index].resolve_from_words();
      if (cut_packets[index].partial(cut_packets[index].decoded())
          && cut_packets[index].partial(cut_packets[index].decoded_at_most()))
        surely = 1'b1;
      if (cut_packets[index].partial(cut_packets[index].decoded())
          || cut_packets[index].partial(cut_packets[index].decoded_at_most()))
        possibly = 1'b1;
    end

    if (surely)
      check("core_dropped pulsed after the cut", core_dropped_after_cut);
    else if (!possibly)
      check("core_dropped stays low when no part of a packet was decoded", !core_dropped_after_cut);
    else
      $display("%s: core_dropped %s after the cut, either being allowed while the held byte shows at no port",
               case_name, core_dropped_after_cut ? "pulsed" : "stayed low");
  endtask

  // CASE FRAME
  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    step();
    rst_core_n = 1'b0;
    host_link_up = 1'b0;
    hold_done = 1'b0;
    stream_start = 1'b0;
    packets.delete();
    source.delete();
    held_packet = null;
    cut_packet = null;
    cut_packets.delete();
    done_queue.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tiles[lane].delete();
      table_writes[lane] = 0;
    end
    unexpected_descriptors = 0;
    position_conflicts = 0;
    out_of_order = 0;
    unexpected_words = 0;
    ready_while_stopped = 0;
    stopped_flag_misses = 0;
    table_writes_while_busy = 0;
    link_cut = 1'b0;
    core_dropped_after_cut = 1'b0;
    bad_packet_seen = 1'b0;
    stopped_window = 1'b1;
    stopped_since = cycle;

    repeat (CORE_RESET_CYCLES) step();
    rst_core_n = 1'b1;
    host_link_up = 1'b1;
    repeat (5) step();
    start_stream();
  endtask

  task automatic finish_case(bit bad_expected = 1'b0);
    packet fresh;
    bit all_dispatched;

    hold_done = 1'b0;
    fresh = offer_tile("fresh tile", 30, 17, 29);
    expect_whole(fresh);
    repeat (20) step();

    all_dispatched = 1'b1;
    foreach (packets[index]) begin
      if (packets[index].accepted() && !packets[index].lost && packets[index].descriptors != 1) begin
        all_dispatched = 1'b0;
        $display("%s: %s has %0d descriptors", case_name, packets[index].name, packets[index].descriptors);
      end
      if (!packets[index].accepted() && packets[index].descriptors != 0)
        all_dispatched = 1'b0;
    end
    check("every accepted tile dispatched once, no tile left waiting", all_dispatched && source.size() == 0);
    check("no descriptor repeated or unmatched", unexpected_descriptors == 0);
    check("no dispatch to a busy position", position_conflicts == 0);
    check("tiles at one position dispatched in stream order", out_of_order == 0);
    check("no payload word outside a tile", unexpected_words == 0);
    check("byte_ready low from the reset until stream_start", ready_while_stopped == 0);
    check("stream_stopped high while stopped", stopped_flag_misses == 0);
    if (!bad_expected)
      check("no bad_packet", !bad_packet_seen);
    $display("%s: %s", case_name, (case_failures == 0) ? "CASE PASS" : $sformatf("CASE FAIL (%0d)", case_failures));
  endtask

  // CASES
  // Link falls in the parser's dispatch cycle.
  task automatic case_dispatch();
    packet cut;
    packet resent;
    bit reached;
    start_case("dispatch");
    cut = offer_tile("cut tile", 4, 7, 20);
    wait_dispatch_cycle(reached);
    check("dispatch cycle reached", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile", 4, 7, 37);
    start_stream();
    expect_whole(resent);
    check("tile whose header was decoded gets exactly one descriptor when the link falls in its dispatch cycle",
          cut.accepted() && cut.descriptors == 1);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // Link falls in the cycle after the last header byte is taken.
  task automatic case_after_header();
    packet cut;
    packet resent;
    bit reached;
    start_case("after_header");
    cut = offer_tile("cut tile", 6, 8, 20);
    wait_taken(cut, HEADER_BYTES, reached);
    check("header taken", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile", 6, 8, 43);
    start_stream();
    expect_whole(resent);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // Link falls while a tile waits on its busy position, and returns before the position frees.
  task automatic case_busy_position();
    packet first;
    packet cut;
    packet other;
    packet resent;
    bit reached;
    start_case("busy_position");
    hold_done = 1'b1;
    first = offer_tile("first tile", 3, 4, 16);
    wait_words(first, 2, reached);
    check("first tile in its lane", reached);
    cut = offer_tile("cut tile", 3, 4, 40);
    wait_taken(cut, HEADER_BYTES, reached);
    repeat (30) step();
    check("tile for a busy position waits", reached && cut.descriptors == 0);
    link_down();
    link_up_later();
    other = offer_tile("next tile", 5, 6, 16);
    resent = offer_tile("resent tile", 3, 4, 33);
    start_stream(60);
    expect_whole(other);
    expect_whole(resent);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // Link falls while the payload streams, inside a word and on a word boundary.
  task automatic case_payload();
    packet cut;
    packet resent;
    bit reached;
    int cut_points[2] = '{13, 16};
    start_case("payload");
    foreach (cut_points[point]) begin
      cut = offer_tile($sformatf("tile cut after %0d payload bytes", cut_points[point]), 20, 10, 100);
      wait_taken(cut, HEADER_BYTES + cut_points[point], reached);
      check($sformatf("%0d payload bytes taken", cut_points[point]), reached);
      link_down();
      link_up_later();
      resent = offer_tile($sformatf("resent tile %0d", point + 1), 20, 10, 57 + point);
      start_stream();
      expect_whole(resent);
      check_cut_tile(cut);
      check_held_byte();
      check_core_dropped();
    end
    finish_case();
  endtask

  // Link falls inside the header.
  task automatic case_header();
    packet cut;
    packet resent;
    bit reached;
    int cut_points[3] = '{1, 3, 5};
    start_case("header");
    foreach (cut_points[point]) begin
      cut = offer_tile($sformatf("tile cut after %0d header bytes", cut_points[point]), 12, 6, 30);
      wait_taken(cut, cut_points[point], reached);
      check($sformatf("%0d header bytes taken", cut_points[point]), reached);
      link_down();
      link_up_later();
      resent = offer_tile($sformatf("resent tile %0d", point + 1), 12, 6, 40 + point);
      start_stream();
      expect_whole(resent);
      check($sformatf("%s has no descriptor", cut.name), cut.descriptors == 0 && unexpected_descriptors == 0);
      check_held_byte();
      check_core_dropped();
    end
    finish_case();
  endtask

  // A zero-length tile is whole once its header is decoded. The type byte of the tile behind it waits in the input
  // register during the dispatch and is lost there, so the first cut leaves no packet partly decoded.
  task automatic case_zero_length();
    packet cut;
    packet behind;
    packet resent;
    bit reached;
    start_case("zero_length");

    cut = offer_tile("empty tile cut at dispatch", 14, 9, 0);
    behind = offer_tile("tile behind 1", 15, 9, 20);
    wait_dispatch_cycle(reached);
    check("dispatch cycle reached", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile 1", 14, 9, 24);
    start_stream();
    expect_whole(resent);
    check("tile whose header was decoded gets exactly one descriptor when the link falls in its dispatch cycle",
          cut.accepted() && cut.descriptors == 1);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();

    cut = offer_tile("empty tile cut after its header", 14, 9, 0);
    behind = offer_tile("tile behind 2", 15, 9, 20);
    wait_taken(cut, HEADER_BYTES, reached);
    check("header taken", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile 2", 14, 9, 25);
    start_stream();
    expect_whole(resent);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // A held last header byte of a tile at a bad position shows only in bad_packet, which then settles it.
  task automatic check_bad_packet(packet tile);
    if (tile.header_open()) begin
      tile.held_outcome = bad_packet_seen ? HELD_DECODED : HELD_LOST;
      $display("%s: %s sets %s, so its header counts as %s", case_name, tile.name,
               bad_packet_seen ? "bad_packet" : "no bad_packet", bad_packet_seen ? "decoded" : "cut");
    end else if (tile.header_decoded()) begin
      check($sformatf("%s sets bad_packet", tile.name), bad_packet_seen);
    end else begin
      check($sformatf("%s, cut in its header, sets no bad_packet", tile.name), !bad_packet_seen);
    end
  endtask

  // The resent tiles use the cut tile's position as the parser's 5-bit fields would show it.
  task automatic case_bad_position();
    packet cut;
    packet resent;
    bit reached;
    int unexpected_before;
    start_case("bad_position");

    unexpected_before = unexpected_descriptors;
    bad_packet_seen = 1'b0;
    cut = offer_tile("tile at column 40", 40, 2, 24);
    wait_taken(cut, HEADER_BYTES, reached);
    check("header taken", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile 1", 8, 2, 31);
    start_stream();
    expect_whole(resent);
    check_bad_packet(cut);
    check("tile at column 40 has no descriptor", unexpected_descriptors == unexpected_before);
    check_held_byte();
    check_core_dropped();

    unexpected_before = unexpected_descriptors;
    bad_packet_seen = 1'b0;
    cut = offer_tile("tile at row 19", 3, 19, 24);
    wait_taken(cut, HEADER_BYTES + 5, reached);
    check("5 payload bytes taken", reached);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile 2", 3, 18, 33);
    start_stream();
    expect_whole(resent);
    check_bad_packet(cut);
    check("tile at row 19 has no descriptor", unexpected_descriptors == unexpected_before);
    check_held_byte();
    check_core_dropped();
    finish_case(1'b1);
  endtask

  // A tile longer than the payload ring waits for an idle lane and is cut there.
  task automatic case_oversize();
    packet holders[LANES];
    packet cut;
    packet resent;
    bit reached;
    bit all_busy;
    start_case("oversize");
    hold_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      holders[lane] = offer_tile($sformatf("holding tile %0d", lane), lane + 1, 1, 16);
    for (int lane = 0; lane < LANES; lane++)
      wait_words(holders[lane], 2, reached);
    all_busy = lane_idle === '0;
    check("every lane holds a tile", all_busy);

    cut = offer_tile("oversize tile", 10, 12, 2000);
    wait_taken(cut, HEADER_BYTES, reached);
    repeat (20) step();
    check("oversize tile waits for an idle lane", reached && cut.descriptors == 0);
    link_down();
    link_up_later();
    resent = offer_tile("resent tile", 10, 12, 50);
    start_stream(60);
    wait_done(cut, DISPATCH_BOUND + cut.length);
    expect_whole(resent);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // A table packet right after the restart waits until no lane holds an earlier tile.
  task automatic case_table();
    packet first;
    packet cut;
    packet load;
    packet resent;
    bit reached;
    bit every_lane;
    start_case("table");
    hold_done = 1'b1;
    first = offer_tile("first tile", 7, 7, 16);
    wait_words(first, 2, reached);
    check("first tile in its lane", reached);
    cut = offer_tile("cut tile", 8, 7, 64);
    wait_taken(cut, HEADER_BYTES + 10, reached);
    check("10 payload bytes taken", reached);
    link_down();
    link_up_later();
    load = offer_table();
    resent = offer_tile("resent tile", 8, 7, 35);
    start_stream(100);
    expect_whole(resent, DISPATCH_BOUND + TABLE_PACKET_BYTES);
    check("table packet taken whole", load.taken == TABLE_PACKET_BYTES);
    every_lane = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      every_lane &= table_writes[lane] > 0 && table_writes[lane] == table_writes[0];
    check("table written into every lane", every_lane);
    check("no table write while a lane holds a tile", table_writes_while_busy == 0);
    check_cut_tile(cut);
    check_held_byte();
    check_core_dropped();
    finish_case();
  endtask

  // A core reset lands while a cut tile is flushed with zero bytes.
  task automatic case_core_reset();
    packet cut;
    packet resent;
    bit reached;
    int words_at_reset;
    start_case("core_reset");
    cut = offer_tile("cut tile", 9, 3, 1200);
    wait_taken(cut, HEADER_BYTES + 20, reached);
    check("20 payload bytes taken", reached);
    link_down();
    wait_words(cut, 6, reached);
    check("flush under way", reached);
    words_at_reset = cut.words.size();

    core_reset_begin();
    repeat (CORE_RESET_CYCLES) step();
    rst_core_n = 1'b1;
    repeat (LINK_DOWN_CYCLES) step();
    host_link_up = 1'b1;
    check_core_dropped();

    resent = offer_tile("resent tile", 9, 3, 45);
    start_stream();
    expect_whole(resent);
    check("cut tile had one descriptor with its header's length",
          cut.descriptors == 1 && cut.descriptor_length == cut.length);
    begin
      bit zero_after_cut;
      zero_after_cut = cut.words.size() == words_at_reset;
      for (int index = 0; index < 8 * words_at_reset; index++)
        if (cut.words[index / 8][8 * (index % 8) +: 8]
            !== ((index < cut.payload_decoded()) ? cut.bytes[HEADER_BYTES + index] : 8'h00))
          zero_after_cut = 1'b0;
      check($sformatf("cut tile words before the core reset zero from byte %0d, none after it",
                      cut.payload_decoded()),
            zero_after_cut);
    end
    check_held_byte();
    finish_case();
  endtask

  // Link falls between packets with the input register empty.
  task automatic case_between_packets();
    packet whole;
    packet next;
    start_case("between_packets");
    whole = offer_tile("whole tile", 11, 5, 24);
    expect_whole(whole);
    repeat (5) step();
    check("input register empty before the cut", held_packet == null && source.size() == 0);
    link_down();
    link_up_later();
    next = offer_tile("next tile", 11, 5, 19);
    start_stream();
    expect_whole(next);
    check_core_dropped();
    finish_case();
  endtask

  // RUN
  initial begin
    string selected;
    if (!$value$plusargs("case=%s", selected))
      selected = "all";

    if (selected == "dispatch" || selected == "all") case_dispatch();
    if (selected == "after_header" || selected == "all") case_after_header();
    if (selected == "busy_position" || selected == "all") case_busy_position();
    if (selected == "payload" || selected == "all") case_payload();
    if (selected == "header" || selected == "all") case_header();
    if (selected == "zero_length" || selected == "all") case_zero_length();
    if (selected == "bad_position" || selected == "all") case_bad_position();
    if (selected == "oversize" || selected == "all") case_oversize();
    if (selected == "table" || selected == "all") case_table();
    if (selected == "core_reset" || selected == "all") case_core_reset();
    if (selected == "between_packets" || selected == "all") case_between_packets();

    if (case_name == "") begin
      case_name = selected;
      check("case name known", 1'b0);
    end

    // Some simulators run on past $finish to the end of the block, so the failure branch is kept apart.
    if (failures == 0) begin
      $display("PARSER TEST PASS");
      $finish;
    end else begin
      $display("PARSER TEST FAIL: %0d checks failed", failures);
      $fatal(1, "PARSER TEST FAIL: %0d checks failed", failures);
    end
  end

  initial begin
    #(CORE_PERIOD * RUN_BOUND);
    $display("PARSER TEST FAIL: run bound of %0d cycles reached in case %s", RUN_BOUND, case_name);
    $fatal(1, "PARSER TEST FAIL: run bound reached");
  end

endmodule
