// Command sequencer for the SDR SDRAM: initialization, refresh timer and page bursts.
module sdram_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // COMMANDS FROM THE ARBITER
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,          // 0 read, 1 write, 2 refresh
  input  logic [1:0]  cmd_bank,
  input  logic [11:0] cmd_row,
  input  logic [8:0]  cmd_column,
  input  logic [7:0]  cmd_words,         // 1 to 128
  input  logic [4:0]  cmd_tag,

  // REFRESH AND STATUS
  output logic        refresh_request,
  output logic        refresh_urgent,
  output logic        init_done,

  // WRITE DATA
  output logic        write_next,
  output logic [4:0]  write_tag,
  input  logic [15:0] write_data,
  input  logic        write_mask,

  // READ DATA MARKERS
  output logic        read_valid,
  output logic        read_last,
  output logic [4:0]  read_tag,

  // PHY
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic [1:0]  phy_ba,
  output logic [11:0] phy_address,
  output logic [1:0]  phy_dqm,
  output logic [15:0] phy_dq,
  output logic        phy_dq_enable
);

  // TIMING IN CLOCK CYCLES
  localparam int INIT_WAIT = 10000;
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 5;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int T_RRD = 2;
  localparam int REFRESH_REQUEST_AGE = 1000;
  localparam int REFRESH_URGENT_AGE = 1100;
  localparam logic [11:0] MODE_REGISTER = 12'h037;

  // The first read word reaches the arbiter 8 cycles after the READ decision: the command and
  // PHY output flops, CAS latency 3, then the capture and retiming flops.
  localparam int READ_DELAY = 8;

  // Write data must not start before the part has released dq after a read burst.
  localparam int READ_TO_WRITE = 4;

  // COMMAND CODES {ras_n, cas_n, we_n}
  localparam logic [2:0] COMMAND_NOP = 3'b111;
  localparam logic [2:0] COMMAND_ACTIVATE = 3'b011;
  localparam logic [2:0] COMMAND_READ = 3'b101;
  localparam logic [2:0] COMMAND_WRITE = 3'b100;
  localparam logic [2:0] COMMAND_TERMINATE = 3'b110;
  localparam logic [2:0] COMMAND_PRECHARGE = 3'b010;
  localparam logic [2:0] COMMAND_REFRESH = 3'b001;
  localparam logic [2:0] COMMAND_MODE = 3'b000;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_REFRESH = 2'd2;

  typedef enum logic [2:0] {
    INIT_PRECHARGE_FIRST,
    INIT_WAIT_NOP,
    INIT_PRECHARGE,
    INIT_REFRESH_FIRST,
    INIT_REFRESH_SECOND,
    INIT_MODE,
    INIT_FINISH,
    INIT_DONE
  } init_state_t;

  typedef enum logic [1:0] {
    PHASE_OPEN,
    PHASE_ACCESS,
    PHASE_DATA,
    PHASE_CLOSE
  } phase_t;

  // INITIALIZATION STATE
  init_state_t init_state;
  logic [13:0] init_count;

  // TIMERS
  logic [10:0] refresh_age;
  logic [2:0]  refresh_wait;             // tRFC and tMRD
  logic        activate_gap;             // tRRD
  logic [1:0]  precharge_wait [4];       // tRP per bank
  logic [3:0]  bank_open;
  logic [7:0]  write_block;              // read to write turnaround

  // CURRENT BURST
  logic        current_valid;
  phase_t      current_phase;
  logic [1:0]  current_kind;
  logic [1:0]  current_bank;
  logic [11:0] current_row;
  logic [8:0]  current_column;
  logic [7:0]  current_words;
  logic [4:0]  current_tag;
  logic [2:0]  current_age;              // cycles since ACTIVATE, saturating
  logic [7:0]  current_left;             // data cycles still to come

  // NEXT BURST
  logic        next_valid;
  logic        next_open;
  logic [1:0]  next_kind;
  logic [1:0]  next_bank;
  logic [11:0] next_row;
  logic [8:0]  next_column;
  logic [7:0]  next_words;
  logic [4:0]  next_tag;
  logic [2:0]  next_age;

  // READ MARKER PIPELINE
  logic [READ_DELAY-1:0] read_pipe_valid;
  logic [READ_DELAY-1:0] read_pipe_last;
  logic [4:0]  read_pipe_tag [READ_DELAY];

  // DECISION OF THIS CYCLE
  logic [2:0]  issue_command;
  logic [1:0]  issue_bank;
  logic [11:0] issue_address;
  logic        issue_write_data;
  logic        issue_read_data;
  logic        issue_read_last;
  logic        issue_dqm_low;
  logic        current_activate;
  logic        current_access;
  logic        current_terminate;
  logic        current_precharge;
  logic        current_refresh;
  logic        current_data;
  logic        next_activate;
  logic        retire;
  logic        next_move;
  logic        all_banks_idle;
  logic        current_bank_ready;
  logic        next_bank_ready;

  // COMMAND ACCEPT
  assign cmd_ready = (init_state == INIT_DONE) && !next_valid;
  assign init_done = (init_state == INIT_DONE);
  assign write_tag = current_tag;

  // BANK CONDITIONS
  always_comb begin
    all_banks_idle = (bank_open == 4'b0000);
    for (int b = 0; b < 4; b++) begin
      if (precharge_wait[b] != 2'd0) begin
        all_banks_idle = 1'b0;
      end
    end
  end

  assign current_bank_ready = !bank_open[current_bank] && (precharge_wait[current_bank] == 2'd0) && (refresh_wait == 3'd0) && !activate_gap;
  assign next_bank_ready = !bank_open[next_bank] && (precharge_wait[next_bank] == 2'd0) && (refresh_wait == 3'd0) && !activate_gap;

  // BURST DECISIONS
  always_comb begin
    current_activate = 1'b0;
    current_access = 1'b0;
    current_terminate = 1'b0;
    current_precharge = 1'b0;
    current_refresh = 1'b0;
    current_data = 1'b0;
    next_activate = 1'b0;

    if (init_state == INIT_DONE && current_valid) begin
      case (current_phase)
        PHASE_OPEN: begin
          if (current_kind == KIND_REFRESH) begin
            current_refresh = all_banks_idle && (refresh_wait == 3'd0);
          end else begin
            current_activate = current_bank_ready;
          end
        end
        PHASE_ACCESS: begin
          if (current_age >= 3'(T_RCD) && (current_kind != KIND_WRITE || write_block == 8'd0)) begin
            current_access = 1'b1;
          end
        end
        PHASE_DATA: begin
          if (current_left == 8'd0) begin
            current_terminate = 1'b1;
          end else begin
            current_data = 1'b1;
          end
        end
        PHASE_CLOSE: begin
          current_precharge = (current_age >= 3'(T_RAS));
        end
        default: begin
        end
      endcase
    end

    // Open the next burst's bank while the command bus is free during this burst.
    if (init_state == INIT_DONE && current_valid && next_valid && !next_open) begin
      if (next_kind != KIND_REFRESH && current_kind != KIND_REFRESH && next_bank != current_bank) begin
        if (!current_activate && !current_access && !current_terminate && !current_precharge) begin
          next_activate = next_bank_ready;
        end
      end
    end
  end

  assign retire = current_precharge || current_refresh;
  assign next_move = next_valid && (!current_valid || retire);

  // COMMAND OF THIS CYCLE
  always_comb begin
    issue_command = COMMAND_NOP;
    issue_bank = 2'd0;
    issue_address = 12'd0;
    issue_write_data = 1'b0;
    issue_read_data = 1'b0;
    issue_read_last = 1'b0;
    issue_dqm_low = 1'b0;

    case (init_state)
      INIT_PRECHARGE_FIRST: begin
        issue_command = COMMAND_PRECHARGE;
        issue_address = 12'h400;
      end
      INIT_PRECHARGE: begin
        if (init_count == 14'd0) begin
          issue_command = COMMAND_PRECHARGE;
          issue_address = 12'h400;
        end
      end
      INIT_REFRESH_FIRST: begin
        if (init_count == 14'd0) begin
          issue_command = COMMAND_REFRESH;
        end
      end
      INIT_REFRESH_SECOND: begin
        if (init_count == 14'd0) begin
          issue_command = COMMAND_REFRESH;
        end
      end
      INIT_MODE: begin
        if (init_count == 14'd0) begin
          issue_command = COMMAND_MODE;
          issue_address = MODE_REGISTER;
        end
      end
      INIT_DONE: begin
        if (current_activate) begin
          issue_command = COMMAND_ACTIVATE;
          issue_bank = current_bank;
          issue_address = current_row;
        end else if (current_access) begin
          issue_command = (current_kind == KIND_WRITE) ? COMMAND_WRITE : COMMAND_READ;
          issue_bank = current_bank;
          issue_address = {3'b000, current_column};
          issue_write_data = (current_kind == KIND_WRITE);
          issue_read_data = (current_kind == KIND_READ);
          issue_read_last = (current_kind == KIND_READ) && (current_words == 8'd1);
          issue_dqm_low = (current_kind == KIND_READ);
        end else if (current_terminate) begin
          issue_command = COMMAND_TERMINATE;
          issue_dqm_low = (current_kind == KIND_READ);
        end else if (current_precharge) begin
          issue_command = COMMAND_PRECHARGE;
          issue_bank = current_bank;
        end else if (current_refresh) begin
          issue_command = COMMAND_REFRESH;
        end else if (next_activate) begin
          issue_command = COMMAND_ACTIVATE;
          issue_bank = next_bank;
          issue_address = next_row;
        end

        if (current_data) begin
          issue_write_data = (current_kind == KIND_WRITE);
          issue_read_data = (current_kind == KIND_READ);
          issue_read_last = (current_kind == KIND_READ) && (current_left == 8'd1);
          issue_dqm_low = (current_kind == KIND_READ);
        end
      end
      default: begin
      end
    endcase
  end

  assign write_next = issue_write_data;

  // INITIALIZATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state <= INIT_PRECHARGE_FIRST;
      init_count <= 14'd0;
    end else begin
      case (init_state)
        INIT_PRECHARGE_FIRST: begin
          init_state <= INIT_WAIT_NOP;
          init_count <= 14'(INIT_WAIT - 1);
        end
        INIT_WAIT_NOP: begin
          if (init_count == 14'd0) begin
            init_state <= INIT_PRECHARGE;
          end else begin
            init_count <= init_count - 14'd1;
          end
        end
        INIT_PRECHARGE: begin
          init_state <= INIT_REFRESH_FIRST;
          init_count <= 14'(T_RP - 1);
        end
        INIT_REFRESH_FIRST: begin
          if (init_count == 14'd0) begin
            init_state <= INIT_REFRESH_SECOND;
            init_count <= 14'(T_RFC - 1);
          end else begin
            init_count <= init_count - 14'd1;
          end
        end
        INIT_REFRESH_SECOND: begin
          if (init_count == 14'd0) begin
            init_state <= INIT_MODE;
            init_count <= 14'(T_RFC - 1);
          end else begin
            init_count <= init_count - 14'd1;
          end
        end
        INIT_MODE: begin
          if (init_count == 14'd0) begin
            init_state <= INIT_FINISH;
            init_count <= 14'(T_MRD - 1);
          end else begin
            init_count <= init_count - 14'd1;
          end
        end
        INIT_FINISH: begin
          if (init_count == 14'd0) begin
            init_state <= INIT_DONE;
          end else begin
            init_count <= init_count - 14'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // REFRESH TIMER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_age <= 11'd0;
      refresh_request <= 1'b0;
      refresh_urgent <= 1'b0;
    end else begin
      if (issue_command == COMMAND_REFRESH) begin
        refresh_age <= 11'd0;
      end else if (refresh_age != 11'h7FF) begin
        refresh_age <= refresh_age + 11'd1;
      end
      refresh_request <= (init_state == INIT_DONE) && (refresh_age >= 11'(REFRESH_REQUEST_AGE));
      refresh_urgent <= (init_state == INIT_DONE) && (refresh_age >= 11'(REFRESH_URGENT_AGE));
    end
  end

  // BANK TIMERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_wait <= 3'd0;
      activate_gap <= 1'b0;
      bank_open <= 4'b0000;
      write_block <= 8'd0;
      for (int b = 0; b < 4; b++) begin
        precharge_wait[b] <= 2'd0;
      end
    end else begin
      if (issue_command == COMMAND_REFRESH) begin
        refresh_wait <= 3'(T_RFC - 1);
      end else if (issue_command == COMMAND_MODE) begin
        refresh_wait <= 3'(T_MRD - 1);
      end else if (refresh_wait != 3'd0) begin
        refresh_wait <= refresh_wait - 3'd1;
      end

      activate_gap <= (issue_command == COMMAND_ACTIVATE) && (T_RRD > 1);

      if (issue_command == COMMAND_READ) begin
        write_block <= current_words + 8'(READ_TO_WRITE);
      end else if (write_block != 8'd0) begin
        write_block <= write_block - 8'd1;
      end

      for (int b = 0; b < 4; b++) begin
        if (issue_command == COMMAND_PRECHARGE && (issue_address[10] || issue_bank == 2'(b))) begin
          precharge_wait[b] <= 2'(T_RP - 1);
          bank_open[b] <= 1'b0;
        end else begin
          if (precharge_wait[b] != 2'd0) begin
            precharge_wait[b] <= precharge_wait[b] - 2'd1;
          end
          if (issue_command == COMMAND_ACTIVATE && issue_bank == 2'(b)) begin
            bank_open[b] <= 1'b1;
          end
        end
      end
    end
  end

  // CURRENT AND NEXT BURST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_phase <= PHASE_OPEN;
      current_kind <= KIND_READ;
      current_bank <= 2'd0;
      current_row <= 12'd0;
      current_column <= 9'd0;
      current_words <= 8'd0;
      current_tag <= 5'd0;
      current_age <= 3'd0;
      current_left <= 8'd0;
      next_valid <= 1'b0;
      next_open <= 1'b0;
      next_kind <= KIND_READ;
      next_bank <= 2'd0;
      next_row <= 12'd0;
      next_column <= 9'd0;
      next_words <= 8'd0;
      next_tag <= 5'd0;
      next_age <= 3'd0;
    end else begin
      if (current_age != 3'd7) begin
        current_age <= current_age + 3'd1;
      end
      if (next_age != 3'd7) begin
        next_age <= next_age + 3'd1;
      end

      if (current_activate) begin
        current_phase <= PHASE_ACCESS;
        current_age <= 3'd1;
      end
      if (current_access) begin
        current_phase <= PHASE_DATA;
        current_left <= current_words - 8'd1;
      end
      if (current_data) begin
        current_left <= current_left - 8'd1;
      end
      if (current_terminate) begin
        current_phase <= PHASE_CLOSE;
      end
      if (retire) begin
        current_valid <= 1'b0;
      end

      if (next_activate) begin
        next_open <= 1'b1;
        next_age <= 3'd1;
      end

      if (next_move) begin
        current_valid <= 1'b1;
        current_phase <= next_open ? PHASE_ACCESS : PHASE_OPEN;
        current_kind <= next_kind;
        current_bank <= next_bank;
        current_row <= next_row;
        current_column <= next_column;
        current_words <= next_words;
        current_tag <= next_tag;
        current_age <= (next_age == 3'd7) ? 3'd7 : next_age + 3'd1;
        next_valid <= 1'b0;
        next_open <= 1'b0;
      end

      if (cmd_valid && cmd_ready) begin
        next_valid <= 1'b1;
        next_open <= 1'b0;
        next_kind <= cmd_kind;
        next_bank <= cmd_bank;
        next_row <= cmd_row;
        next_column <= cmd_column;
        next_words <= cmd_words;
        next_tag <= cmd_tag;
      end
    end
  end

  // OUTPUT REGISTERS TO THE PHY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_ras_n <= 1'b1;
      phy_cas_n <= 1'b1;
      phy_we_n <= 1'b1;
      phy_ba <= 2'd0;
      phy_address <= 12'd0;
      phy_dqm <= 2'b11;
      phy_dq <= 16'd0;
      phy_dq_enable <= 1'b0;
    end else begin
      phy_ras_n <= issue_command[2];
      phy_cas_n <= issue_command[1];
      phy_we_n <= issue_command[0];
      phy_ba <= issue_bank;
      phy_address <= issue_address;
      phy_dq_enable <= issue_write_data;
      if (issue_write_data) begin
        phy_dq <= write_data;
        phy_dqm <= {2{write_mask}};
      end else begin
        phy_dqm <= issue_dqm_low ? 2'b00 : 2'b11;
      end
    end
  end

  // READ MARKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_valid <= '0;
      read_pipe_last <= '0;
      for (int i = 0; i < READ_DELAY; i++) begin
        read_pipe_tag[i] <= 5'd0;
      end
    end else begin
      read_pipe_valid <= {read_pipe_valid[READ_DELAY-2:0], issue_read_data};
      read_pipe_last <= {read_pipe_last[READ_DELAY-2:0], issue_read_last};
      read_pipe_tag[0] <= current_tag;
      for (int i = 1; i < READ_DELAY; i++) begin
        read_pipe_tag[i] <= read_pipe_tag[i-1];
      end
    end
  end

  assign read_valid = read_pipe_valid[READ_DELAY-1];
  assign read_last = read_pipe_last[READ_DELAY-1];
  assign read_tag = read_pipe_tag[READ_DELAY-1];

endmodule
