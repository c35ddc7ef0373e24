// Tile RAM port of a decode lane: fixed-priority arbiter and the payload ring.
module lane_tile_port (
  input  logic        clk,
  input  logic        rst_n,

  // payload words from the parser
  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic [63:0] payload_data,
  output logic [7:0]  ring_free_words,
  output logic        ring_busy,

  // write-back reads, fixed latency
  input  logic        writeback_read,
  input  logic [8:0]  writeback_address,
  output logic        writeback_data_valid,
  output logic [63:0] writeback_data,

  // reference and zero fill
  input  logic        fill_request,
  input  logic        fill_zero,          // zero row of an intra tile
  input  logic [8:0]  fill_address,
  input  logic [63:0] fill_data,
  output logic        fill_grant,         // reference word written
  output logic        zero_written,       // zero word written in the cycle before

  // pixel writer
  input  logic        load_request,
  input  logic [8:0]  load_address,
  output logic        load_grant,
  output logic        load_return,
  input  logic        flush_request,
  input  logic [8:0]  flush_address,
  input  logic [63:0] flush_data,
  output logic        flush_grant,

  // payload reads for the bit window
  input  logic        payload_request,
  output logic        payload_grant,
  output logic        payload_return,
  input  logic        discard_load,       // drop the unread words of the ended tile
  input  logic [13:0] discard_words,
  output logic        discard_pending,

  output logic [63:0] read_data,

  // macro pins
  output logic        ram_enable,
  output logic        ram_write,
  output logic [8:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  import hamlet_fbdec_pkg::*;

  localparam logic [8:0] RING_FIRST = 9'(POOL_ROWS * 8);
  localparam logic [8:0] RING_LAST = 9'd511;

  localparam logic [1:0] TAG_NONE = 2'd0;
  localparam logic [1:0] TAG_WRITEBACK = 2'd1;
  localparam logic [1:0] TAG_LOAD = 2'd2;
  localparam logic [1:0] TAG_PAYLOAD = 2'd3;

  // RING STATE
  logic [63:0] hold_word;
  logic        hold_valid;
  logic [8:0]  ring_write_address;
  logic [8:0]  ring_read_address;
  logic [7:0]  ring_written;              // words in the RAM not yet read
  logic [13:0] discard_count;
  logic        payload_write_grant;
  logic        discard_step;
  logic        ring_take;

  assign payload_ready = !hold_valid && (ring_free_words != 8'd0);
  assign discard_pending = (discard_count != 14'd0);

  // WRITE-BACK READ REQUEST
  // The request is registered before it takes the port, which keeps the combiner's timing out of the arbiter.
  logic       writeback_pending;
  logic [8:0] writeback_pending_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_pending_address <= '0;
    end else begin
      writeback_pending <= writeback_read;
      if (writeback_read) begin
        writeback_pending_address <= writeback_address;
      end
    end
  end

  // ARBITER
  logic zero_grant;

  // Write-back reads come first because the combiner expects their data at a fixed latency. Reference
  // words follow because they cannot be held off, and zero rows come last because they run far ahead of decode.
  always_comb begin
    fill_grant = 1'b0;
    zero_grant = 1'b0;
    load_grant = 1'b0;
    flush_grant = 1'b0;
    payload_grant = 1'b0;
    payload_write_grant = 1'b0;
    if (writeback_pending) begin
      // write-back read holds the port
    end else if (fill_request && !fill_zero) begin
      fill_grant = 1'b1;
    end else if (load_request) begin
      load_grant = 1'b1;
    end else if (flush_request) begin
      flush_grant = 1'b1;
    end else if (payload_request && (ring_written != 8'd0)) begin
      payload_grant = 1'b1;
    end else if (hold_valid) begin
      payload_write_grant = 1'b1;
    end else if (fill_request) begin
      zero_grant = 1'b1;
    end
  end

  // Discarded words are freed without a RAM access.
  assign discard_step = discard_pending && (ring_written != 8'd0) && !payload_grant;
  assign ring_take = payload_grant || discard_step;

  // PORT REGISTERS
  logic [1:0] access_tag;
  logic [1:0] return_tag;
  logic [1:0] data_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
      access_tag <= TAG_NONE;
      zero_written <= 1'b0;
    end else begin
      ram_enable <= writeback_pending | fill_grant | zero_grant | load_grant | flush_grant | payload_grant | payload_write_grant;
      ram_write <= fill_grant | zero_grant | flush_grant | payload_write_grant;
      zero_written <= zero_grant;
      access_tag <= TAG_NONE;
      if (writeback_pending) begin
        ram_address <= writeback_pending_address;
        access_tag <= TAG_WRITEBACK;
      end else if (fill_grant) begin
        ram_address <= fill_address;
        ram_write_data <= fill_data;
      end else if (load_grant) begin
        ram_address <= load_address;
        access_tag <= TAG_LOAD;
      end else if (flush_grant) begin
        ram_address <= flush_address;
        ram_write_data <= flush_data;
      end else if (payload_grant) begin
        ram_address <= ring_read_address;
        access_tag <= TAG_PAYLOAD;
      end else if (payload_write_grant) begin
        ram_address <= ring_write_address;
        ram_write_data <= hold_word;
      end else if (zero_grant) begin
        ram_address <= fill_address;
        ram_write_data <= '0;
      end
    end
  end

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_tag <= TAG_NONE;
      data_tag <= TAG_NONE;
      read_data <= '0;
    end else begin
      return_tag <= access_tag;
      data_tag <= return_tag;
      read_data <= ram_read_data;
    end
  end

  assign writeback_data_valid = (data_tag == TAG_WRITEBACK);
  assign writeback_data = read_data;
  assign load_return = (data_tag == TAG_LOAD);
  assign payload_return = (data_tag == TAG_PAYLOAD);

  // PAYLOAD RING
  function automatic logic [8:0] ring_next(input logic [8:0] address);
    return (address == RING_LAST) ? RING_FIRST : address + 9'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_word <= '0;
      hold_valid <= 1'b0;
      ring_write_address <= RING_FIRST;
      ring_read_address <= RING_FIRST;
      ring_written <= '0;
      ring_free_words <= 8'(RING_WORDS);
      discard_count <= '0;
    end else begin
      if (payload_valid && payload_ready) begin
        hold_word <= payload_data;
        hold_valid <= 1'b1;
      end else if (payload_write_grant) begin
        hold_valid <= 1'b0;
      end
      if (payload_write_grant) begin
        ring_write_address <= ring_next(ring_write_address);
      end
      if (ring_take) begin
        ring_read_address <= ring_next(ring_read_address);
      end
      ring_written <= ring_written + 8'(payload_write_grant) - 8'(ring_take);
      ring_free_words <= ring_free_words - 8'(payload_valid && payload_ready) + 8'(ring_take);
      if (discard_load) begin
        discard_count <= discard_words;
      end else if (discard_step) begin
        discard_count <= discard_count - 14'd1;
      end
    end
  end

  assign ring_busy = writeback_pending || zero_written || hold_valid || (ring_free_words != 8'(RING_WORDS)) || discard_pending || (access_tag != TAG_NONE) || (return_tag != TAG_NONE) || (data_tag != TAG_NONE);

  // ASSERTIONS
`ifndef SYNTHESIS
  // The read history is kept in flops reset with the lane. $past has no history before the gated
  // clock's first edges and reads X there in a four-state simulator.
  logic [3:0] writeback_read_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_read_history <= '0;
    end else begin
      writeback_read_history <= {writeback_read_history[2:0], writeback_read};
    end
  end

  ring_never_overfilled: assert property (@(posedge clk) disable iff (!rst_n)
    (payload_valid && payload_ready) |-> (ring_free_words != 8'd0));
  writeback_fixed_latency: assert property (@(posedge clk) disable iff (!rst_n)
    writeback_data_valid == writeback_read_history[3]);
`endif

endmodule
