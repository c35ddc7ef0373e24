// SDRAM access arbiter: scan-out fetch, refresh, lane row bursts, raster hold and hold slot copies.
module sdram_arbiter
  import hamlet_fbdec_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,         // requests per lane
  parameter int GRANTS_AHEAD = 2,        // grants sent ahead of their write bursts
  parameter int COUNT_BITS = 5,          // width of the bridge FIFO counts
  parameter int READ_FIFO_WORDS = 16     // depth of the read data FIFO, 64-bit words
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_rst_n,      // crossing reset of the bridge FIFOs, this domain

  // CONFIGURATION
  input  logic [11:0] fb_row,
  input  logic [11:0] hold_row,
  input  logic [5:0]  guard,
  input  logic [9:0]  v_total,

  // SCAN-OUT FETCH
  input  logic        fetch_request_valid,
  output logic        fetch_request_ready,
  input  logic [1:0]  fetch_bank,
  input  logic [11:0] fetch_row,
  input  logic [8:0]  fetch_column,
  input  logic [7:0]  fetch_words,
  output logic        fetch_data_valid,
  output logic [15:0] fetch_data,
  input  logic [9:0]  fetch_line,
  input  logic        scanout_running,

  // BRIDGE FIFOS
  input  logic        bridge_request_valid,
  output logic        bridge_request_ready,
  input  logic [18:0] bridge_request_data,     // {lane[2:0], kind, x[4:0], y[4:0], row[4:0]}
  output logic        bridge_grant_valid,
  input  logic        bridge_grant_ready,
  output logic [7:0]  bridge_grant_data,       // {lane[2:0], row[4:0]}
  input  logic        bridge_write_valid,
  output logic        bridge_write_ready,
  input  logic [63:0] bridge_write_data,
  input  logic [COUNT_BITS-1:0] bridge_write_count,  // words held, read side
  output logic        bridge_read_valid,
  input  logic        bridge_read_ready,
  output logic [66:0] bridge_read_data,        // {lane[2:0], data[63:0]}
  input  logic [COUNT_BITS-1:0] bridge_read_count,   // words held, write side
  output logic        bridge_completion_valid,
  input  logic        bridge_completion_ready,
  output logic [9:0]  bridge_completion_data,  // {x[4:0], y[4:0]}
  output logic        sdram_quiet,

  // STATUS PULSES
  output logic        status_held_tile,
  output logic        status_dropped,
  output logic        status_tile_done,

  // CONTROLLER
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic [1:0]  cmd_bank,
  output logic [11:0] cmd_row,
  output logic [8:0]  cmd_column,
  output logic [7:0]  cmd_words,
  output logic [4:0]  cmd_tag,
  input  logic        refresh_request,
  input  logic        refresh_urgent,
  input  logic        write_next,
  input  logic [4:0]  write_tag,
  output logic [15:0] write_data,
  output logic        write_mask,
  input  logic        read_valid,
  input  logic        read_last,
  input  logic [4:0]  read_tag,
  input  logic [15:0] read_data
);

  // SIZES
  localparam int SLOTS = LANES * HOLD_SLOTS;
  localparam int MEMBERS = LANES + 1;            // round robin: lanes, then the copy
  localparam int CHECKS = LANES + SLOTS;         // raster check: lane tiles, then slots
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int ROW_WORDS = 32;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  localparam logic [1:0] SOURCE_FETCH = 2'd0;
  localparam logic [1:0] SOURCE_LANE = 2'd1;
  localparam logic [1:0] SOURCE_COPY = 2'd2;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILLING = 2'd1;
  localparam logic [1:0] SLOT_HELD = 2'd2;
  localparam logic [1:0] SLOT_COPYING = 2'd3;

  typedef enum logic [1:0] {
    COPY_READ,
    COPY_FILL,
    COPY_WRITE,
    COPY_FINISH
  } copy_phase_t;

  // FRAMEBUFFER ADDRESS OF A TILE ROW
  function automatic logic [11:0] tile_sdram_row(input logic [11:0] base, input logic [4:0] x, input logic [4:0] y, input logic [4:0] row);
    tile_sdram_row = base + {3'b000, y, 4'b0000} + {8'd0, row[4:2], 1'b0} + {11'd0, x[4]};
  endfunction

  // RASTER RULE
  function automatic logic raster_clear(input logic [4:0] y);
    logic signed [11:0] top;
    logic signed [11:0] low;
    logic signed [11:0] high;
    logic signed [11:0] line;
    logic signed [11:0] wrapped;
    logic under_raster;
    top = {2'b00, y, 5'b00000};
    low = top - {6'd0, guard};
    high = top + 12'sd31;
    line = {2'b00, fetch_line};
    wrapped = {2'b00, v_total} + low;
    if (low < 0) begin
      under_raster = (line <= high) || (line >= wrapped);
    end else begin
      under_raster = (line >= low) && (line <= high);
    end
    raster_clear = !scanout_running || (fetch_line == 10'h3FF) || !under_raster;
  endfunction

  // LANE QUEUES
  logic [15:0] queue_entry [LANES * QUEUE_DEPTH];   // {kind, x, y, row}
  logic [POINTER_BITS-1:0] queue_head [LANES];
  logic [POINTER_BITS-1:0] queue_tail [LANES];
  logic [POINTER_BITS:0]   queue_count [LANES];

  // TILE WRITE UNIT PER LANE
  logic [LANES-1:0] unit_valid;
  logic [LANES-1:0] unit_started;
  logic [LANES-1:0] unit_to_slot;
  logic [1:0]  unit_slot [LANES];
  logic [4:0]  unit_x [LANES];
  logic [4:0]  unit_y [LANES];
  logic [5:0]  unit_granted [LANES];
  logic [5:0]  unit_issued [LANES];

  // HOLD SLOTS
  logic [1:0]  slot_state [SLOTS];
  logic [4:0]  slot_x [SLOTS];
  logic [4:0]  slot_y [SLOTS];

  // GRANTS WAITING FOR THEIR WRITE DATA
  logic [7:0]  pending_entry [GRANTS_AHEAD];        // {lane, row}
  logic [$clog2(GRANTS_AHEAD+1)-1:0] pending_count;
  logic [COUNT_BITS:0] write_committed;             // 64-bit words claimed by issued write bursts
  logic [COUNT_BITS:0] write_stale;                 // words of bursts issued before a crossing reset

  // COPY
  logic        copy_active;
  copy_phase_t copy_phase;
  logic [2:0]  copy_lane;
  logic [1:0]  copy_slot;
  logic [4:0]  copy_row;
  logic [5:0]  copy_filled;
  logic [4:0]  copy_slot_index;
  logic [15:0] copy_buffer [ROW_WORDS];

  // RASTER CHECK PIPELINE
  logic [4:0]  check_pointer;
  logic [4:0]  check_stage_index;
  logic [4:0]  check_y;
  logic [4:0]  check_result_index;
  logic [4:0]  check_result_y;
  logic        check_result_clear;

  // ROUND ROBIN
  logic [2:0]  command_turn;
  logic [2:0]  grant_turn;

  // COMMAND SLOT
  logic        refresh_outstanding;

  // WRITE DATA SERIALIZER
  logic [1:0]  write_word_index;
  logic [47:0] write_word_hold;
  logic        write_word_mask;

  // READ DATA
  logic [47:0] read_pack;
  logic [1:0]  read_pack_count;
  logic [COUNT_BITS:0] read_reserved;               // read FIFO words claimed by issued reads
  logic [7:0]  read_expected;                       // lane words still to come from the part
  logic [7:0]  read_discard;

  // COMPLETION AND STATUS
  logic        completion_block;
  logic        bridge_live;
  logic        bridge_live_before;

  // DECISIONS OF THIS CYCLE
  logic [LANES-1:0] lane_read_ready;
  logic [LANES-1:0] lane_grant_ready;
  logic [LANES-1:0] lane_unit_load;
  logic [LANES-1:0] lane_unit_finish;
  logic [MEMBERS-1:0] member_ready;
  logic        slot_open;
  logic        select_urgent;
  logic        select_fetch;
  logic        select_refresh;
  logic        select_write;
  logic        select_member;
  logic [2:0]  selected_member;
  logic        grant_fire;
  logic [2:0]  grant_lane;
  logic        copy_read_ready;
  logic        copy_write_ready;
  logic        copy_finish;
  logic        copy_start;
  logic [1:0]  copy_start_slot;
  logic [2:0]  copy_start_lane;
  logic        unit_start;
  logic [2:0]  unit_start_lane;
  logic        unit_start_slot_use;
  logic [1:0]  unit_start_slot;
  logic        write_data_ready;
  logic        lane_traffic;
  logic        request_push;
  logic [2:0]  request_lane;
  logic        pending_pop;
  logic        write_pop;
  logic        lane_word;
  logic        lane_word_kept;
  logic        copy_word;
  logic        completion_free;
  logic        finish_any;
  logic [2:0]  finish_lane;
  logic [1:0]  next_cmd_kind;
  logic [1:0]  next_cmd_bank;
  logic [11:0] next_cmd_row;
  logic [8:0]  next_cmd_column;
  logic [7:0]  next_cmd_words;
  logic [4:0]  next_cmd_tag;
  logic        quiet_now;
  logic        drop_now;

  assign bridge_live = bridge_rst_n;

  // QUEUE HEADS
  logic [15:0] head_entry [LANES];
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head_entry[k] = queue_entry[k * QUEUE_DEPTH + int'(queue_head[k])];
    end
  end

  // REQUEST SORTING
  assign request_lane = bridge_request_data[18:16];
  assign bridge_request_ready = bridge_live && (int'(request_lane) < LANES) && (queue_count[request_lane] != (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign request_push = bridge_request_valid && bridge_request_ready;

  // LANE ELIGIBILITY
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_unit_load[k] = bridge_live && (queue_count[k] != '0) && !head_entry[k][15] && !unit_valid[k];
      lane_read_ready[k] = 1'b0;
      if (bridge_live && queue_count[k] != '0 && head_entry[k][15]) begin
        if (!unit_valid[k] || (unit_started[k] && unit_issued[k] > {1'b0, head_entry[k][4:0]})) begin
          lane_read_ready[k] = (int'(bridge_read_count) + int'(read_reserved) + 8 <= READ_FIFO_WORDS);
        end
      end
      lane_grant_ready[k] = bridge_live && unit_valid[k] && unit_started[k] && (unit_granted[k] != 6'd32);
    end
  end

  // COPY ELIGIBILITY
  assign copy_slot_index = 5'(int'(copy_lane) * HOLD_SLOTS + int'(copy_slot));
  assign copy_read_ready = copy_active && (copy_phase == COPY_READ);
  assign copy_write_ready = copy_active && (copy_phase == COPY_WRITE);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      member_ready[k] = lane_read_ready[k];
    end
    member_ready[LANES] = copy_read_ready || copy_write_ready;
  end

  assign lane_traffic = (lane_read_ready != '0) || (lane_grant_ready != '0) || (pending_count != '0);

  // COMMAND SELECTION
  assign slot_open = !cmd_valid || cmd_ready;
  assign write_data_ready = bridge_live && (pending_count != '0) && ({1'b0, bridge_write_count} >= write_committed + (COUNT_BITS+1)'(8));

  always_comb begin
    select_member = 1'b0;
    selected_member = 3'd0;
    for (int offset = MEMBERS - 1; offset >= 0; offset--) begin
      int member;
      member = (int'(command_turn) + offset) % MEMBERS;
      if (member_ready[member]) begin
        select_member = 1'b1;
        selected_member = 3'(member);
      end
    end
  end

  always_comb begin
    select_urgent = 1'b0;
    select_fetch = 1'b0;
    select_refresh = 1'b0;
    select_write = 1'b0;
    if (slot_open) begin
      if (refresh_urgent && !refresh_outstanding) begin
        select_urgent = 1'b1;
      end else if (fetch_request_valid) begin
        select_fetch = 1'b1;
      end else if (refresh_request && !refresh_outstanding) begin
        select_refresh = 1'b1;
      end else if (write_data_ready) begin
        select_write = 1'b1;
      end
    end
  end

  assign fetch_request_ready = select_fetch;

  // ADDRESS OF THE SELECTED BURST
  logic [2:0] pending_lane;
  logic [4:0] pending_row;
  assign pending_lane = pending_entry[0][7:5];
  assign pending_row = pending_entry[0][4:0];

  always_comb begin
    next_cmd_kind = KIND_READ;
    next_cmd_bank = 2'd0;
    next_cmd_row = 12'd0;
    next_cmd_column = 9'd0;
    next_cmd_words = 8'd32;
    next_cmd_tag = 5'd0;
    if (select_urgent || select_refresh) begin
      next_cmd_kind = KIND_REFRESH;
    end else if (select_fetch) begin
      next_cmd_bank = fetch_bank;
      next_cmd_row = fetch_row;
      next_cmd_column = fetch_column;
      next_cmd_words = fetch_words;
      next_cmd_tag = {SOURCE_FETCH, 3'd0};
    end else if (select_write) begin
      next_cmd_kind = KIND_WRITE;
      next_cmd_bank = pending_row[1:0];
      next_cmd_tag = {SOURCE_LANE, pending_lane};
      if (unit_to_slot[pending_lane]) begin
        next_cmd_row = hold_row + {7'd0, pending_lane, unit_slot[pending_lane]};
        next_cmd_column = {1'b0, pending_row[4:2], 5'b00000};
      end else begin
        next_cmd_row = tile_sdram_row(fb_row, unit_x[pending_lane], unit_y[pending_lane], pending_row);
        next_cmd_column = {unit_x[pending_lane][3:0], 5'b00000};
      end
    end else if (int'(selected_member) < LANES) begin
      next_cmd_bank = head_entry[selected_member][1:0];
      next_cmd_row = tile_sdram_row(fb_row, head_entry[selected_member][14:10], head_entry[selected_member][9:5], head_entry[selected_member][4:0]);
      next_cmd_column = {head_entry[selected_member][13:10], 5'b00000};
      next_cmd_tag = {SOURCE_LANE, selected_member};
    end else begin
      next_cmd_bank = copy_row[1:0];
      next_cmd_tag = {SOURCE_COPY, copy_lane};
      if (copy_phase == COPY_READ) begin
        next_cmd_row = hold_row + {7'd0, copy_lane, copy_slot};
        next_cmd_column = {1'b0, copy_row[4:2], 5'b00000};
      end else begin
        next_cmd_kind = KIND_WRITE;
        next_cmd_row = tile_sdram_row(fb_row, slot_x[copy_slot_index], slot_y[copy_slot_index], copy_row);
        next_cmd_column = {slot_x[copy_slot_index][3:0], 5'b00000};
      end
    end
  end

  logic select_any;
  logic select_lane_read;
  logic select_copy;
  assign select_any = select_urgent || select_fetch || select_refresh || select_write || (slot_open && select_member);
  assign select_lane_read = slot_open && !select_urgent && !select_fetch && !select_refresh && !select_write && select_member && (int'(selected_member) < LANES);
  assign select_copy = slot_open && !select_urgent && !select_fetch && !select_refresh && !select_write && select_member && (int'(selected_member) == LANES);
  assign pending_pop = select_write;

  // COMMAND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_kind <= KIND_READ;
      cmd_bank <= 2'd0;
      cmd_row <= 12'd0;
      cmd_column <= 9'd0;
      cmd_words <= 8'd0;
      cmd_tag <= 5'd0;
      command_turn <= 3'd0;
      refresh_outstanding <= 1'b0;
    end else begin
      if (slot_open) begin
        cmd_valid <= select_any;
        cmd_kind <= next_cmd_kind;
        cmd_bank <= next_cmd_bank;
        cmd_row <= next_cmd_row;
        cmd_column <= next_cmd_column;
        cmd_words <= next_cmd_words;
        cmd_tag <= next_cmd_tag;
      end
      if (select_lane_read || select_copy) begin
        command_turn <= (selected_member == 3'(MEMBERS - 1)) ? 3'd0 : selected_member + 3'd1;
      end
      if (select_urgent || select_refresh) begin
        refresh_outstanding <= 1'b1;
      end else if (!refresh_request) begin
        refresh_outstanding <= 1'b0;
      end
    end
  end

  // GRANT SELECTION
  always_comb begin
    grant_fire = 1'b0;
    grant_lane = 3'd0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      int lane;
      lane = (int'(grant_turn) + offset) % LANES;
      if (lane_grant_ready[lane]) begin
        grant_fire = 1'b1;
        grant_lane = 3'(lane);
      end
    end
    if (int'(pending_count) == GRANTS_AHEAD || (bridge_grant_valid && !bridge_grant_ready)) begin
      grant_fire = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_grant_valid <= 1'b0;
      bridge_grant_data <= 8'd0;
      grant_turn <= 3'd0;
      pending_count <= '0;
      for (int i = 0; i < GRANTS_AHEAD; i++) begin
        pending_entry[i] <= 8'd0;
      end
    end else begin
      if (bridge_grant_ready || !bridge_live) begin
        bridge_grant_valid <= 1'b0;
      end
      if (grant_fire) begin
        bridge_grant_valid <= 1'b1;
        bridge_grant_data <= {grant_lane, unit_granted[grant_lane][4:0]};
        grant_turn <= (int'(grant_lane) == LANES - 1) ? 3'd0 : grant_lane + 3'd1;
      end

      if (!bridge_live) begin
        pending_count <= '0;
      end else begin
        if (pending_pop) begin
          for (int i = 0; i < GRANTS_AHEAD - 1; i++) begin
            pending_entry[i] <= pending_entry[i+1];
          end
        end
        if (grant_fire) begin
          pending_entry[int'(pending_count) - (pending_pop ? 1 : 0)] <= {grant_lane, unit_granted[grant_lane][4:0]};
        end
        pending_count <= pending_count + (grant_fire ? 1'b1 : 1'b0) - (pending_pop ? 1'b1 : 1'b0);
      end
    end
  end

  // RASTER CHECK
  // One checker visits every lane tile and hold slot in turn. Its result carries the y it was
  // computed for, because the tile in that place can change while the check is in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pointer <= 5'd0;
      check_stage_index <= 5'd0;
      check_y <= 5'd0;
      check_result_index <= 5'd0;
      check_result_y <= 5'd0;
      check_result_clear <= 1'b0;
    end else begin
      check_pointer <= (int'(check_pointer) == CHECKS - 1) ? 5'd0 : check_pointer + 5'd1;
      check_stage_index <= check_pointer;
      if (int'(check_pointer) < LANES) begin
        check_y <= unit_y[check_pointer];
      end else begin
        check_y <= slot_y[int'(check_pointer) - LANES];
      end
      check_result_index <= check_stage_index;
      check_result_y <= check_y;
      check_result_clear <= raster_clear(check_y);
    end
  end

  // TILE START AND COPY START
  always_comb begin
    unit_start = 1'b0;
    unit_start_lane = 3'd0;
    unit_start_slot_use = 1'b0;
    unit_start_slot = 2'd0;
    copy_start = 1'b0;
    copy_start_lane = 3'd0;
    copy_start_slot = 2'd0;
    if (int'(check_result_index) < LANES) begin
      unit_start_lane = 3'(check_result_index);
      if (bridge_live && unit_valid[check_result_index[1:0]] && !unit_started[check_result_index[1:0]] && unit_y[check_result_index[1:0]] == check_result_y) begin
        if (check_result_clear) begin
          unit_start = 1'b1;
        end else begin
          for (int s = HOLD_SLOTS - 1; s >= 0; s--) begin
            if (slot_state[int'(check_result_index) * HOLD_SLOTS + s] == SLOT_FREE) begin
              unit_start = 1'b1;
              unit_start_slot_use = 1'b1;
              unit_start_slot = 2'(s);
            end
          end
        end
      end
    end else begin
      copy_start_lane = 3'((int'(check_result_index) - LANES) / HOLD_SLOTS);
      copy_start_slot = 2'((int'(check_result_index) - LANES) % HOLD_SLOTS);
      if (!copy_active && !lane_traffic && check_result_clear && slot_state[int'(check_result_index) - LANES] == SLOT_HELD && slot_y[int'(check_result_index) - LANES] == check_result_y) begin
        copy_start = 1'b1;
      end
    end
  end

  // COMPLETIONS
  assign completion_free = !bridge_completion_valid || bridge_completion_ready;
  assign copy_finish = copy_active && (copy_phase == COPY_FINISH) && completion_free;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_unit_finish[k] = unit_valid[k] && (unit_issued[k] == 6'd32) && (unit_to_slot[k] || (completion_free && !copy_finish));
    end
    finish_any = 1'b0;
    finish_lane = 3'd0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_unit_finish[k] && !unit_to_slot[k]) begin
        finish_any = 1'b1;
        finish_lane = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_completion_valid <= 1'b0;
      bridge_completion_data <= 10'd0;
    end else begin
      if (bridge_completion_ready || !bridge_live) begin
        bridge_completion_valid <= 1'b0;
      end
      if (copy_finish) begin
        bridge_completion_valid <= bridge_live && !completion_block;
        bridge_completion_data <= {slot_x[copy_slot_index], slot_y[copy_slot_index]};
      end else if (finish_any) begin
        bridge_completion_valid <= bridge_live;
        bridge_completion_data <= {unit_x[finish_lane], unit_y[finish_lane]};
      end
    end
  end

  // LANE QUEUES AND TILE UNITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        queue_head[k] <= '0;
        queue_tail[k] <= '0;
        queue_count[k] <= '0;
        unit_valid[k] <= 1'b0;
        unit_started[k] <= 1'b0;
        unit_to_slot[k] <= 1'b0;
        unit_slot[k] <= 2'd0;
        unit_x[k] <= 5'd0;
        unit_y[k] <= 5'd0;
        unit_granted[k] <= 6'd0;
        unit_issued[k] <= 6'd0;
      end
      for (int i = 0; i < LANES * QUEUE_DEPTH; i++) begin
        queue_entry[i] <= 16'd0;
      end
    end else if (!bridge_live) begin
      for (int k = 0; k < LANES; k++) begin
        queue_head[k] <= '0;
        queue_tail[k] <= '0;
        queue_count[k] <= '0;
        unit_valid[k] <= 1'b0;
        unit_started[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        logic push;
        logic pop;
        push = request_push && (request_lane == 3'(k));
        pop = lane_unit_load[k] || (select_lane_read && selected_member == 3'(k));
        if (push) begin
          queue_entry[k * QUEUE_DEPTH + int'(queue_tail[k])] <= bridge_request_data[15:0];
          queue_tail[k] <= queue_tail[k] + 1'b1;
        end
        if (pop) begin
          queue_head[k] <= queue_head[k] + 1'b1;
        end
        queue_count[k] <= queue_count[k] + (push ? 1'b1 : 1'b0) - (pop ? 1'b1 : 1'b0);

        if (lane_unit_load[k]) begin
          unit_valid[k] <= 1'b1;
          unit_started[k] <= 1'b0;
          unit_to_slot[k] <= 1'b0;
          unit_x[k] <= head_entry[k][14:10];
          unit_y[k] <= head_entry[k][9:5];
          unit_granted[k] <= 6'd0;
          unit_issued[k] <= 6'd0;
        end
        if (unit_start && unit_start_lane == 3'(k)) begin
          unit_started[k] <= 1'b1;
          unit_to_slot[k] <= unit_start_slot_use;
          unit_slot[k] <= unit_start_slot;
        end
        if (grant_fire && grant_lane == 3'(k)) begin
          unit_granted[k] <= unit_granted[k] + 6'd1;
        end
        if (select_write && pending_lane == 3'(k)) begin
          unit_issued[k] <= unit_issued[k] + 6'd1;
        end
        if (lane_unit_finish[k] && (unit_to_slot[k] || finish_lane == 3'(k))) begin
          unit_valid[k] <= 1'b0;
          unit_started[k] <= 1'b0;
        end
      end
    end
  end

  // HOLD SLOTS AND COPY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_state[i] <= SLOT_FREE;
        slot_x[i] <= 5'd0;
        slot_y[i] <= 5'd0;
      end
      copy_active <= 1'b0;
      copy_phase <= COPY_READ;
      copy_lane <= 3'd0;
      copy_slot <= 2'd0;
      copy_row <= 5'd0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (!bridge_live) begin
          for (int s = 0; s < HOLD_SLOTS; s++) begin
            if (slot_state[k * HOLD_SLOTS + s] == SLOT_FILLING) begin
              slot_state[k * HOLD_SLOTS + s] <= SLOT_FREE;
            end
          end
        end else begin
          if (unit_start && unit_start_slot_use && unit_start_lane == 3'(k)) begin
            slot_state[k * HOLD_SLOTS + int'(unit_start_slot)] <= SLOT_FILLING;
            slot_x[k * HOLD_SLOTS + int'(unit_start_slot)] <= unit_x[k];
            slot_y[k * HOLD_SLOTS + int'(unit_start_slot)] <= unit_y[k];
          end
          if (lane_unit_finish[k] && unit_to_slot[k]) begin
            slot_state[k * HOLD_SLOTS + int'(unit_slot[k])] <= SLOT_HELD;
          end
        end
      end

      if (copy_start) begin
        copy_active <= 1'b1;
        copy_phase <= COPY_READ;
        copy_lane <= copy_start_lane;
        copy_slot <= copy_start_slot;
        copy_row <= 5'd0;
        slot_state[int'(check_result_index) - LANES] <= SLOT_COPYING;
      end

      if (select_copy && copy_phase == COPY_READ) begin
        copy_phase <= COPY_FILL;
      end
      if (copy_phase == COPY_FILL && copy_filled == 6'd32) begin
        copy_phase <= COPY_WRITE;
      end
      if (select_copy && copy_phase == COPY_WRITE) begin
        copy_row <= copy_row + 5'd1;
        copy_phase <= (copy_row == 5'd31) ? COPY_FINISH : COPY_READ;
      end
      if (copy_finish) begin
        copy_active <= 1'b0;
        slot_state[copy_slot_index] <= SLOT_FREE;
      end
    end
  end

  // COPY BUFFER
  assign copy_word = read_valid && (read_tag[4:3] == SOURCE_COPY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_filled <= 6'd0;
      for (int i = 0; i < ROW_WORDS; i++) begin
        copy_buffer[i] <= 16'd0;
      end
    end else begin
      if (select_copy && copy_phase == COPY_READ) begin
        copy_filled <= 6'd0;
      end else if (copy_word) begin
        copy_filled <= copy_filled + 6'd1;
      end
      if (copy_word || (write_next && write_tag[4:3] == SOURCE_COPY)) begin
        for (int i = 0; i < ROW_WORDS - 1; i++) begin
          copy_buffer[i] <= copy_buffer[i+1];
        end
        copy_buffer[ROW_WORDS-1] <= read_data;
      end
    end
  end

  // WRITE DATA SERIALIZER
  // A burst issued before a crossing reset finds no data of its own in the FIFO, so its words
  // are masked and nothing is taken from the FIFO for it.
  logic write_from_bridge;
  logic write_word_stale;
  assign write_from_bridge = write_next && (write_tag[4:3] != SOURCE_COPY);
  assign write_word_stale = (write_stale != '0) || !bridge_live || !bridge_write_valid;
  assign write_pop = write_from_bridge && (write_word_index == 2'd0) && (write_stale == '0) && bridge_live && bridge_write_valid;
  assign bridge_write_ready = write_pop;

  always_comb begin
    if (write_tag[4:3] == SOURCE_COPY) begin
      write_data = copy_buffer[0];
      write_mask = 1'b0;
    end else if (write_word_index == 2'd0) begin
      write_data = bridge_write_data[15:0];
      write_mask = write_word_stale;
    end else begin
      write_data = write_word_hold[15:0];
      write_mask = write_word_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_index <= 2'd0;
      write_word_hold <= 48'd0;
      write_word_mask <= 1'b1;
      write_committed <= '0;
      write_stale <= '0;
    end else begin
      logic word_start;
      logic committed_take;
      logic stale_take;
      word_start = write_from_bridge && (write_word_index == 2'd0);
      committed_take = word_start && (write_stale == '0);
      stale_take = word_start && (write_stale != '0);

      if (write_from_bridge) begin
        write_word_index <= write_word_index + 2'd1;
        if (write_word_index == 2'd0) begin
          write_word_hold <= bridge_write_data[63:16];
          write_word_mask <= write_word_stale;
        end else begin
          write_word_hold <= {16'd0, write_word_hold[47:16]};
        end
      end
      if (!bridge_live) begin
        write_word_mask <= 1'b1;
      end

      if (!bridge_live) begin
        write_committed <= '0;
        write_stale <= write_stale - (stale_take ? 1'b1 : 1'b0) + write_committed - (committed_take ? 1'b1 : 1'b0);
      end else begin
        write_committed <= write_committed + (select_write ? (COUNT_BITS+1)'(8) : '0) - (committed_take ? 1'b1 : 1'b0);
        write_stale <= write_stale - (stale_take ? 1'b1 : 1'b0);
      end
    end
  end

  // READ DATA TO THE LANES
  assign lane_word = read_valid && (read_tag[4:3] == SOURCE_LANE);
  assign lane_word_kept = lane_word && (read_discard == 8'd0) && bridge_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pack <= 48'd0;
      read_pack_count <= 2'd0;
      read_reserved <= '0;
      read_expected <= 8'd0;
      read_discard <= 8'd0;
      bridge_read_valid <= 1'b0;
      bridge_read_data <= 67'd0;
    end else begin
      if (bridge_read_ready || !bridge_live) begin
        bridge_read_valid <= 1'b0;
      end

      if (lane_word_kept) begin
        read_pack_count <= read_pack_count + 2'd1;
        read_pack <= {read_data, read_pack[47:16]};
        if (read_pack_count == 2'd3) begin
          bridge_read_valid <= 1'b1;
          bridge_read_data <= {read_tag[2:0], read_data, read_pack};
        end
      end

      read_expected <= read_expected + (select_lane_read ? 8'd32 : 8'd0) - (lane_word ? 8'd1 : 8'd0);

      if (!bridge_live) begin
        read_pack_count <= 2'd0;
        read_reserved <= '0;
        read_discard <= read_expected - (lane_word ? 8'd1 : 8'd0);
      end else begin
        read_reserved <= read_reserved + (select_lane_read ? (COUNT_BITS+1)'(8) : '0) - ((bridge_read_valid && bridge_read_ready) ? 1'b1 : 1'b0);
        if (lane_word && read_discard != 8'd0) begin
          read_discard <= read_discard - 8'd1;
        end
      end
    end
  end

  // SCAN-OUT DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data_valid <= 1'b0;
      fetch_data <= 16'd0;
    end else begin
      fetch_data_valid <= read_valid && (read_tag[4:3] == SOURCE_FETCH);
      fetch_data <= read_data;
    end
  end

  // QUIET, DROP AND STATUS
  always_comb begin
    quiet_now = !copy_active && (pending_count == '0) && !bridge_grant_valid && (unit_valid == '0);
    for (int k = 0; k < LANES; k++) begin
      if (queue_count[k] != '0) begin
        quiet_now = 1'b0;
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_state[i] != SLOT_FREE) begin
        quiet_now = 1'b0;
      end
    end
  end

  always_comb begin
    drop_now = (unit_valid != '0) || (pending_count != '0) || bridge_grant_valid || (write_committed != '0) || (read_expected != 8'd0) || (read_pack_count != 2'd0);
    for (int k = 0; k < LANES; k++) begin
      if (queue_count[k] != '0) begin
        drop_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sdram_quiet <= 1'b0;
      bridge_live_before <= 1'b0;
      completion_block <= 1'b0;
      status_held_tile <= 1'b0;
      status_dropped <= 1'b0;
      status_tile_done <= 1'b0;
    end else begin
      sdram_quiet <= quiet_now;
      bridge_live_before <= bridge_live;
      if (!bridge_live) begin
        completion_block <= 1'b1;
      end else if (sdram_quiet) begin
        completion_block <= 1'b0;
      end
      status_held_tile <= unit_start && unit_start_slot_use;
      status_dropped <= bridge_live_before && !bridge_live && drop_now;
      status_tile_done <= copy_finish || finish_any;
    end
  end

endmodule
