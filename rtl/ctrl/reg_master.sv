// Register command executor

module reg_master (
  input  logic             clk,
  input  logic             rst,

  // Command FIFO read side
  input  logic [31:0]      cmd_data,
  input  logic             cmd_first,
  input  logic             cmd_valid,
  output logic             cmd_ready,

  // Reply FIFO write side
  output logic [31:0]      reply_data,
  output logic             reply_first,
  output logic             reply_valid,
  input  logic             reply_ready,

  // Handshakes to the core (0), rx_a (1) and rx_b (2)
  output logic [2:0]       bus_req,
  output logic             bus_write,
  output logic [15:0]      bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [2:0]       bus_done,
  input  logic [2:0][31:0] bus_rdata,
  input  logic [2:0][3:0]  bus_error,
  output logic [15:0]      bus_timeout,

  // Control units, reset_control (0) and spi_master (1), at bus_addr[7:0]
  output logic [1:0]       unit_req,
  input  logic [1:0]       unit_ack,
  input  logic [1:0][31:0] unit_rdata,
  input  logic [1:0][3:0]  unit_error
);

  localparam logic [31:0] ID_VALUE      = 32'h0BA1_1A57;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] FILL_WORD     = 32'hF000_0000;

  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_FILL  = 4'd15;

  localparam logic [3:0] ERROR_DECODE    = 4'd5;
  localparam logic [3:0] ERROR_READ_ONLY = 4'd6;
  localparam logic [3:0] ERROR_CUT       = 4'd7;

  localparam logic [15:0] STATUS_COMMAND_DISCARD = 16'd4;

  typedef enum logic [3:0] {
    DISCARD,
    REPORT,
    HEADER,
    REPLY_HEADER,
    ECHO,
    FETCH,
    ISSUE,
    WAIT,
    RESULT,
    STATUS,
    PAD
  } state_t;

  typedef enum logic [2:0] {
    TARGET_LOCAL,
    TARGET_UNIT,
    TARGET_BUS,
    TARGET_NONE
  } target_t;

  state_t      state;
  logic        running;
  logic        after_reset;
  logic [15:0] discard_count;
  logic [1:0]  report_word;

  logic [31:0] command;
  logic        bad_command;
  logic [8:0]  index;
  logic [8:0]  made;
  logic [3:0]  fail_code;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [3:0]  access_error;
  target_t     access_target;
  logic [1:0]  bus_target;
  logic        unit_target;

  logic [31:0] scratch;
  logic [31:0] cmd_discards;
  logic [31:0] bus_errors;

  wire [3:0]  command_op    = command[31:28];
  wire [7:0]  command_count = command[27:20];
  wire        reading       = command_op == OP_READ;
  wire        slot_free     = !reply_valid || reply_ready;
  wire        last_access   = index == {1'b0, command_count};
  wire        stopped       = fail_code != 4'd0;
  wire [3:0]  incoming_op   = cmd_data[31:28];
  wire        need_pad      = bad_command || !reading || command_count[0];
  wire [8:0]  read_length   = {1'b0, command_count} + 9'd4 + {8'd0, command_count[0]};
  wire [23:0] reply_length  = (reading && !bad_command) ? {15'd0, read_length} : 24'd4;

  // Collect the answer of the access
  wire arrived = access_done ||
                 access_target == TARGET_BUS  && bus_done[bus_target] ||
                 access_target == TARGET_UNIT && unit_ack[unit_target];

  logic [31:0] arrived_rdata;
  logic [3:0]  arrived_error;

  always_comb begin
    case (access_target)
      TARGET_BUS: begin
        arrived_rdata = bus_rdata[bus_target];
        arrived_error = bus_error[bus_target];
      end
      TARGET_UNIT: begin
        arrived_rdata = unit_rdata[unit_target];
        arrived_error = unit_error[unit_target];
      end
      default: begin
        arrived_rdata = access_rdata;
        arrived_error = access_error;
      end
    endcase
  end

  wire [3:0] region = bus_addr[15:12];
  wire [7:0] page   = bus_addr[15:8];
  wire [1:0] port   = bus_addr[9:8];
  wire [7:0] offset = bus_addr[7:0];

  // Route an address to its target
  target_t    target;
  logic [1:0] target_bus;
  logic       target_unit;

  always_comb begin
    target      = TARGET_NONE;
    target_bus  = 2'd0;
    target_unit = 1'b0;
    if (region == 4'h1) begin
      target     = TARGET_BUS;
      target_bus = 2'd0;
    end else if (page == 8'h01 || page == 8'h02) begin
      target     = TARGET_BUS;
      target_bus = port;
    end else if (page == 8'h00) begin
      case (offset)
        8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12:
          target = TARGET_LOCAL;
        8'h04, 8'h05, 8'h20, 8'h21: begin
          target      = TARGET_UNIT;
          target_unit = 1'b0;
        end
        8'h08, 8'h09, 8'h0A, 8'h0C: begin
          target      = TARGET_UNIT;
          target_unit = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Read and write the registers of this unit
  logic [31:0] local_rdata;
  logic [3:0]  local_error;

  always_comb begin
    local_rdata = '0;
    local_error = 4'd0;
    case (offset)
      8'h00: local_rdata = ID_VALUE;
      8'h01: local_rdata = VERSION_VALUE;
      8'h02: local_rdata = scratch;
      8'h10: local_rdata = cmd_discards;
      8'h11: local_rdata = bus_errors;
      8'h12: local_rdata = {16'd0, bus_timeout};
      default: ;
    endcase
    if (bus_write && offset != 8'h02 && offset != 8'h12)
      local_error = ERROR_READ_ONLY;
  end

  // Take a word from the command FIFO, never while in reset
  always_comb begin
    case (state)
      DISCARD: cmd_ready = running && !cmd_first;
      HEADER:  cmd_ready = cmd_first || incoming_op == OP_FILL;
      FETCH:   cmd_ready = !cmd_first;
      default: cmd_ready = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= DISCARD;
      running       <= 1'b0;
      after_reset   <= 1'b1;
      discard_count <= '0;
      report_word   <= '0;
      bad_command   <= 1'b0;
      index         <= '0;
      made          <= '0;
      fail_code     <= '0;
      access_done   <= 1'b0;
      bus_req       <= '0;
      unit_req      <= '0;
      reply_valid   <= 1'b0;
      reply_first   <= 1'b0;
    end else begin
      running     <= 1'b1;
      bus_req     <= '0;
      unit_req    <= '0;
      access_done <= 1'b0;
      if (reply_valid && reply_ready)
        reply_valid <= 1'b0;

      case (state)
        // Drop words up to the next first-word mark
        DISCARD: begin
          if (!running) begin
            discard_count <= '0;
          end else if (cmd_valid && !cmd_first) begin
            if (discard_count != '1)
              discard_count <= discard_count + 16'd1;
          end else if (cmd_valid) begin
            report_word <= '0;
            if (after_reset || discard_count != '0)
              state <= REPORT;
            else
              state <= HEADER;
          end
        end

        // Send the COMMAND_DISCARD status packet
        REPORT: begin
          if (slot_free) begin
            reply_valid <= 1'b1;
            reply_first <= report_word == 2'd0;
            report_word <= report_word + 2'd1;
            if (report_word == 2'd3) begin
              after_reset   <= 1'b0;
              discard_count <= '0;
              state         <= HEADER;
            end
          end
        end

        // Skip fill words and start a command on a marked word
        HEADER: begin
          if (cmd_valid && incoming_op != OP_FILL) begin
            if (!cmd_first) begin
              state <= DISCARD;
            end else begin
              bad_command <= incoming_op != OP_READ && incoming_op != OP_WRITE;
              index       <= '0;
              made        <= '0;
              fail_code   <= '0;
              state       <= REPLY_HEADER;
            end
          end
        end

        REPLY_HEADER: begin
          if (slot_free) begin
            reply_valid <= 1'b1;
            reply_first <= 1'b1;
            state       <= ECHO;
          end
        end

        ECHO: begin
          if (slot_free) begin
            reply_valid <= 1'b1;
            reply_first <= 1'b0;
            if (bad_command) begin
              fail_code <= ERROR_DECODE;
              state     <= STATUS;
            end else if (reading) begin
              state <= ISSUE;
            end else begin
              state <= FETCH;
            end
          end
        end

        // Take the data word of a write, or end a command cut short by the
        // next marked word
        FETCH: begin
          if (cmd_valid) begin
            if (cmd_first) begin
              if (!stopped)
                fail_code <= ERROR_CUT;
              state <= STATUS;
            end else if (stopped) begin
              state <= RESULT;
            end else begin
              state <= ISSUE;
            end
          end
        end

        // Make the access
        ISSUE: begin
          if (stopped) begin
            state <= RESULT;
          end else begin
            state <= WAIT;
            case (target)
              TARGET_BUS:   bus_req[target_bus]   <= 1'b1;
              TARGET_UNIT:  unit_req[target_unit] <= 1'b1;
              default:      access_done           <= 1'b1;
            endcase
          end
        end

        WAIT: begin
          if (arrived) begin
            if (arrived_error != 4'd0)
              fail_code <= arrived_error;
            else
              made <= made + 9'd1;
            state <= RESULT;
          end
        end

        // Send the read word, then go to the next access
        RESULT: begin
          if (!reading || slot_free) begin
            if (reading) begin
              reply_valid <= 1'b1;
              reply_first <= 1'b0;
            end
            index <= index + 9'd1;
            if (last_access)
              state <= STATUS;
            else if (reading)
              state <= ISSUE;
            else
              state <= FETCH;
          end
        end

        STATUS: begin
          if (slot_free) begin
            reply_valid <= 1'b1;
            reply_first <= 1'b0;
            if (need_pad)
              state <= PAD;
            else if (bad_command)
              state <= DISCARD;
            else
              state <= HEADER;
          end
        end

        PAD: begin
          if (slot_free) begin
            reply_valid <= 1'b1;
            reply_first <= 1'b0;
            if (bad_command)
              state <= DISCARD;
            else
              state <= HEADER;
          end
        end

        default: state <= DISCARD;
      endcase
    end
  end

  // Latch the command and the access, and build the reply words
  always_ff @(posedge clk) begin
    if (state == HEADER && cmd_valid && cmd_first && incoming_op != OP_FILL)
      command <= cmd_data;

    if (state == ECHO && slot_free) begin
      bus_write <= command_op == OP_WRITE;
      bus_addr  <= command[15:0];
    end else if (state == RESULT && (!reading || slot_free)) begin
      bus_addr <= bus_addr + 16'd1;
    end

    if (state == FETCH && cmd_valid && !cmd_first)
      bus_wdata <= cmd_data;

    if (state == ISSUE) begin
      access_target <= target;
      bus_target    <= target_bus;
      unit_target   <= target_unit;
      access_rdata  <= local_rdata;
      access_error  <= target == TARGET_LOCAL ? local_error : ERROR_DECODE;
    end else if (state == WAIT && arrived) begin
      access_rdata <= arrived_rdata;
      access_error <= arrived_error;
    end

    if (slot_free) begin
      case (state)
        REPORT: begin
          case (report_word)
            2'd0:    reply_data <= {4'd5, 4'd0, 24'd4};
            2'd1:    reply_data <= {16'd0, STATUS_COMMAND_DISCARD};
            2'd2:    reply_data <= {16'd0, discard_count};
            default: reply_data <= '0;
          endcase
        end
        REPLY_HEADER: reply_data <= {4'd1, 4'd0, reply_length};
        ECHO:         reply_data <= command;
        RESULT:       reply_data <= (access_error == 4'd0 && !stopped) ? access_rdata : '0;
        STATUS:       reply_data <= {16'd0, fail_code, 3'd0, made};
        PAD:          reply_data <= FILL_WORD;
        default: ;
      endcase
    end
  end

  // Keep the registers of this unit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scratch      <= '0;
      bus_timeout  <= 16'd4096;
      cmd_discards <= '0;
      bus_errors   <= '0;
    end else begin
      if (state == ISSUE && !stopped && target == TARGET_LOCAL && bus_write) begin
        if (offset == 8'h02)
          scratch <= bus_wdata;
        if (offset == 8'h12)
          bus_timeout <= bus_wdata[15:0];
      end

      if (state == DISCARD && running && cmd_valid && !cmd_first && cmd_discards != '1)
        cmd_discards <= cmd_discards + 32'd1;

      if (state == WAIT && arrived && arrived_error != 4'd0 && bus_errors != '1)
        bus_errors <= bus_errors + 32'd1;
    end
  end

endmodule
