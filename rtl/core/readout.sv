// Readout packet builder

module readout #(
  parameter int EXTENSION_WORDS = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [31:0]      timestamp,
  input  logic             sca_mode,

  // pixel records from run_control
  input  logic             record_valid,
  output logic             record_ready,
  input  logic [31:0]      record_pixel,
  input  logic             record_full,
  input  logic             record_merged,
  input  logic [7:0]       record_loss,
  input  logic             record_late,
  input  logic             record_window_loss,
  input  logic [31:0]      record_length,
  input  logic [47:0]      record_start,
  output logic             record_drained,

  // pixel drains from the histograms
  input  logic [7:0][31:0] drain_data,
  input  logic [7:0]       drain_valid,
  output logic [7:0]       drain_ready,

  // list records
  input  logic [63:0]      list_record,
  input  logic             list_valid,
  output logic             list_ready,
  input  logic [12:0]      list_level,
  input  logic             list_send,
  input  logic             list_priority,
  output logic             list_block_start,

  // trace and run spectrum reads
  input  logic             read_req,
  input  logic [3:0]       read_kind,
  input  logic [2:0]       read_channel,
  output logic [7:0]       trace_start,
  input  logic [7:0][31:0] trace_data,
  input  logic [7:0]       trace_valid,
  output logic [7:0]       trace_ready,
  output logic [7:0]       spectrum_start,
  input  logic [7:0][31:0] spectrum_data,
  input  logic [7:0]       spectrum_valid,
  output logic [7:0]       spectrum_ready,

  // status packets
  input  logic             status_valid,
  output logic             status_ready,
  input  logic [15:0]      status_code,

  // upstream FIFO write side
  output logic [63:0]      up_data,
  output logic [1:0]       up_first,
  output logic             up_valid,
  input  logic             up_ready,
  input  logic             quiesce,
  output logic             quiesced
);

  localparam logic [3:0] TYPE_PIXEL    = 4'd2;
  localparam logic [3:0] TYPE_LIST     = 4'd3;
  localparam logic [3:0] TYPE_TRACE    = 4'd4;
  localparam logic [3:0] TYPE_STATUS   = 4'd5;
  localparam logic [3:0] TYPE_SPECTRUM = 4'd6;

  localparam int SPECTRUM_WORDS = 1024;
  localparam int PIXEL_LENGTH   = 6 + 8 * (SPECTRUM_WORDS + EXTENSION_WORDS);
  localparam int SHORT_LENGTH   = 6;
  localparam int SCA_WORDS      = EXTENSION_WORDS + 16;
  localparam int SCA_LENGTH     = 6 + 8 * SCA_WORDS;
  localparam int TRACE_WORDS    = 3 + 512;
  localparam int TRACE_LENGTH   = 1 + TRACE_WORDS;
  localparam int BINS           = 4096;
  localparam int RUN_LENGTH     = 4 + BINS;

  localparam logic [3:0] STATE_IDLE          = 4'd0;
  localparam logic [3:0] STATE_STATUS        = 4'd1;
  localparam logic [3:0] STATE_PIXEL_HEAD    = 4'd2;
  localparam logic [3:0] STATE_PIXEL_DRAIN   = 4'd3;
  localparam logic [3:0] STATE_LIST_HEAD     = 4'd4;
  localparam logic [3:0] STATE_LIST_DATA     = 4'd5;
  localparam logic [3:0] STATE_TRACE_HEAD    = 4'd6;
  localparam logic [3:0] STATE_TRACE_DATA    = 4'd7;
  localparam logic [3:0] STATE_SPECTRUM_HEAD = 4'd8;
  localparam logic [3:0] STATE_SPECTRUM_DATA = 4'd9;
  localparam logic [3:0] STATE_PIXEL_COUNTS  = 4'd10;

  localparam logic [1:0] KIND_PIXEL    = 2'd0;
  localparam logic [1:0] KIND_LIST     = 2'd1;
  localparam logic [1:0] KIND_TRACE    = 2'd2;
  localparam logic [1:0] KIND_SPECTRUM = 2'd3;

  // Output buffer
  //
  // Two entries, so the engine sees room from a register and never from
  // up_ready.
  logic [1:0][65:0] buffer;
  logic [1:0]       buffer_count;
  logic             buffer_write_index;
  logic             buffer_read_index;
  logic             room;
  logic             put;
  logic [63:0]      put_data;
  logic [1:0]       put_first;
  logic             halt;
  logic             send;

  assign room = buffer_count != 2'd2;
  assign send = up_valid & up_ready;

  always_ff @(posedge clk)
    if (put)
      buffer[buffer_write_index] <= {put_first, put_data};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_count       <= '0;
      buffer_write_index <= 1'b0;
      buffer_read_index  <= 1'b0;
      halt               <= 1'b0;
    end else begin
      buffer_count       <= buffer_count + 2'(put) - 2'(send);
      buffer_write_index <= buffer_write_index ^ put;
      buffer_read_index  <= buffer_read_index ^ send;
      halt               <= quiesce;
    end

  // Stop writing one cycle after quiesce, so no write is in flight when
  // the core reset asserts
  assign up_valid = (buffer_count != 2'd0) & !halt;
  assign {up_first, up_data} = buffer[buffer_read_index];
  assign quiesced = halt;

  // Pending reads
  logic [7:0] trace_pending;
  logic [7:0] spectrum_pending;
  logic [7:0] trace_clear;
  logic [7:0] spectrum_clear;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trace_pending    <= '0;
      spectrum_pending <= '0;
    end else begin
      trace_pending    <= (trace_pending & ~trace_clear)
                          | ((read_req && read_kind == 4'd1) ? 8'd1 << read_channel : 8'd0);
      spectrum_pending <= (spectrum_pending & ~spectrum_clear)
                          | ((read_req && read_kind == 4'd2) ? 8'd1 << read_channel : 8'd0);
    end

  logic [2:0] trace_next;
  logic [2:0] spectrum_next;

  always_comb begin
    trace_next    = '0;
    spectrum_next = '0;
    for (int c = 7; c >= 0; c--) begin
      if (trace_pending[c])
        trace_next = 3'(c);
      if (spectrum_pending[c])
        spectrum_next = 3'(c);
    end
  end

  // Choose the next packet
  //
  // Status packets go first. The data packets take turns, so a waiting
  // pixel record and a due list block alternate. A pixel record waits while
  // list_priority is high, so the list blocks of a run go ahead of its last
  // pixel record.
  logic [3:0] waiting;
  logic [1:0] turn;
  logic [1:0] choice;
  logic       choice_any;

  assign waiting = {spectrum_pending != 8'd0, trace_pending != 8'd0,
                    list_send && list_level != 13'd0, record_valid && !list_priority};

  always_comb begin
    choice_any = 1'b0;
    choice     = turn;
    for (int i = 0; i < 4; i++)
      if (!choice_any && waiting[2'(turn + 2'(i))]) begin
        choice_any = 1'b1;
        choice     = 2'(turn + 2'(i));
      end
  end

  // Packet engine
  logic [3:0]  state;
  logic [12:0] word_count;
  logic [2:0]  channel;
  logic [1:0]  step;
  logic [8:0]  list_count;
  logic [15:0] list_sequence;
  logic        idle_pick;

  logic [31:0] held_pixel;
  logic        held_full;
  logic        held_merged;
  logic [7:0]  held_loss;
  logic        held_late;
  logic        held_sca;
  logic        held_window_loss;
  logic [31:0] held_length;
  logic [47:0] held_start;
  logic [31:0] held_time;
  logic [15:0] held_code;

  assign idle_pick    = (state == STATE_IDLE) & room;
  assign status_ready = idle_pick & status_valid;
  assign record_ready = idle_pick & !status_valid & choice_any & (choice == KIND_PIXEL);

  // Tell the event list that a block takes its size at the next edge
  assign list_block_start = idle_pick & !status_valid & choice_any & (choice == KIND_LIST);

  always_ff @(posedge clk)
    if (state == STATE_IDLE) begin
      held_pixel       <= record_pixel;
      held_full        <= record_full;
      held_merged      <= record_merged;
      held_loss        <= record_loss;
      held_late        <= record_late;
      held_sca         <= sca_mode;
      held_window_loss <= record_window_loss;
      held_length      <= record_length;
      held_start       <= record_start;
      held_time        <= timestamp;
      held_code        <= status_code;
    end

  // Take at most 256 records per list block
  always_ff @(posedge clk)
    if (state == STATE_IDLE)
      list_count <= (list_level > 13'd256) ? 9'd256 : list_level[8:0];
    else if (list_ready)
      list_count <= list_count - 9'd1;

  // Select the 32-bit stream of the current packet
  logic [31:0] stream_data;
  logic        stream_valid;
  logic        stream_state;
  logic        take;
  logic        half_full;
  logic [31:0] half_data;
  logic        half_first;

  // Select by AND-OR over one-hot enables, which is smaller than a binary
  // mux in LUT4 logic
  logic [23:0] source_select;

  for (genvar c = 0; c < 8; c++) begin : g_select
    assign source_select[c]      = ((state == STATE_PIXEL_DRAIN) | (state == STATE_PIXEL_COUNTS))
                                   & (channel == 3'(c));
    assign source_select[8 + c]  = (state == STATE_TRACE_DATA) & (channel == 3'(c));
    assign source_select[16 + c] = (state == STATE_SPECTRUM_DATA) & (channel == 3'(c));
  end

  always_comb begin
    stream_data  = '0;
    stream_valid = 1'b0;
    for (int c = 0; c < 8; c++) begin
      stream_data  = stream_data | ({32{source_select[c]}} & drain_data[c])
                     | ({32{source_select[8 + c]}} & trace_data[c])
                     | ({32{source_select[16 + c]}} & spectrum_data[c]);
      stream_valid = stream_valid | (source_select[c] & drain_valid[c])
                     | (source_select[8 + c] & trace_valid[c])
                     | (source_select[16 + c] & spectrum_valid[c]);
    end
  end

  assign stream_state = (state == STATE_PIXEL_DRAIN) | (state == STATE_PIXEL_COUNTS)
                        | (state == STATE_TRACE_DATA) | (state == STATE_SPECTRUM_DATA);
  assign take         = stream_state & stream_valid & room;

  for (genvar c = 0; c < 8; c++) begin : g_ready
    assign drain_ready[c]    = take & source_select[c];
    assign trace_ready[c]    = take & source_select[8 + c];
    assign spectrum_ready[c] = take & source_select[16 + c];
  end

  assign list_ready = (state == STATE_LIST_DATA) & list_valid & room;

  // Form the words to write
  logic [31:0] stream_word;
  logic [31:0] pixel_header;
  logic [31:0] list_header;

  // Put the channel number into the first trace word
  assign stream_word  = ((state == STATE_TRACE_DATA) && word_count == 13'd0)
                        ? stream_data | {29'd0, channel} : stream_data;
  // Size the pixel record: full, SCA or short
  logic [23:0] pixel_length;
  logic [15:0] spectrum_words;
  logic [15:0] extension_words;

  always_comb
    if (!held_full) begin
      pixel_length    = 24'(SHORT_LENGTH);
      spectrum_words  = '0;
      extension_words = '0;
    end else if (held_sca) begin
      pixel_length    = 24'(SCA_LENGTH);
      spectrum_words  = '0;
      extension_words = 16'(SCA_WORDS);
    end else begin
      pixel_length    = 24'(PIXEL_LENGTH);
      spectrum_words  = 16'(SPECTRUM_WORDS);
      extension_words = 16'(EXTENSION_WORDS);
    end

  assign pixel_header = {TYPE_PIXEL, 2'd0, !held_full, held_merged, pixel_length};
  assign list_header  = {TYPE_LIST, 4'd0, 14'd0, list_count, 1'b0} + 32'd2;

  always_comb begin
    put       = 1'b0;
    put_data  = {stream_word, half_data};
    put_first = {1'b0, half_first};
    case (state)
      STATE_STATUS: begin
        put = room;
        put_data = (step == 2'd0) ? {16'd0, held_code, TYPE_STATUS, 4'd0, 24'd4} : 64'd0;
        put_first = {1'b0, step == 2'd0};
      end
      STATE_PIXEL_HEAD: begin
        put = room;
        put_first = {1'b0, step == 2'd0};
        case (step)
          2'd0:    put_data = {held_pixel, pixel_header};
          2'd1:    put_data = {held_length, spectrum_words, 6'd0,
                               held_full & held_sca & held_window_loss, held_late, held_loss};
          default: put_data = {extension_words, held_start};
        endcase
      end
      STATE_LIST_HEAD: begin
        put = room;
        put_data = {list_sequence, 7'd0, list_count, list_header};
        put_first = 2'b01;
      end
      STATE_LIST_DATA: begin
        put = list_ready;
        put_data = list_record;
        put_first = 2'b00;
      end
      STATE_SPECTRUM_HEAD: begin
        put = room;
        put_data = (step == 2'd0) ? {29'd0, channel, TYPE_SPECTRUM, 4'd0, 24'(RUN_LENGTH)}
                                  : {32'd0, held_time};
        put_first = {1'b0, step == 2'd0};
      end
      default:
        put = take & half_full;
    endcase
  end

  // Pair stream words, low half first
  always_ff @(posedge clk)
    if (state == STATE_TRACE_HEAD)
      half_data <= {TYPE_TRACE, 4'd0, 24'(TRACE_LENGTH)};
    else if (take && !half_full)
      half_data <= stream_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      half_full  <= 1'b0;
      half_first <= 1'b0;
    end else if (state == STATE_TRACE_HEAD) begin
      half_full  <= 1'b1;
      half_first <= 1'b1;
    end else if (take) begin
      half_full  <= !half_full;
      half_first <= half_first & !half_full;
    end

  // Step through each packet
  logic last_word;

  always_comb
    case (state)
      STATE_PIXEL_DRAIN:  last_word = word_count == 13'(SPECTRUM_WORDS - 1);
      STATE_PIXEL_COUNTS: last_word = word_count == (held_sca ? 13'(SCA_WORDS - 1)
                                                              : 13'(EXTENSION_WORDS - 1));
      STATE_TRACE_DATA:   last_word = word_count == 13'(TRACE_WORDS - 1);
      default:            last_word = word_count == 13'(BINS - 1);
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state          <= STATE_IDLE;
      turn           <= KIND_PIXEL;
      step           <= '0;
      word_count     <= '0;
      channel        <= '0;
      list_sequence  <= '0;
      record_drained <= 1'b0;
      trace_start    <= '0;
      spectrum_start <= '0;
      trace_clear    <= '0;
      spectrum_clear <= '0;
    end else begin
      record_drained <= 1'b0;
      trace_start    <= '0;
      spectrum_start <= '0;
      trace_clear    <= '0;
      spectrum_clear <= '0;

      if (take) begin
        word_count <= last_word ? 13'd0 : word_count + 13'd1;
      end

      case (state)
        STATE_IDLE:
          if (room && status_valid) begin
            state <= STATE_STATUS;
            step  <= '0;
          end else if (room && choice_any) begin
            turn <= choice + 2'd1;
            step <= '0;
            case (choice)
              KIND_PIXEL: state <= STATE_PIXEL_HEAD;
              KIND_LIST:  state <= STATE_LIST_HEAD;
              KIND_TRACE: begin
                state       <= STATE_TRACE_HEAD;
                channel     <= trace_next;
                trace_start <= 8'd1 << trace_next;
                trace_clear <= 8'd1 << trace_next;
              end
              KIND_SPECTRUM: begin
                state          <= STATE_SPECTRUM_HEAD;
                channel        <= spectrum_next;
                spectrum_start <= 8'd1 << spectrum_next;
                spectrum_clear <= 8'd1 << spectrum_next;
              end
            endcase
          end

        STATE_STATUS:
          if (room) begin
            step <= step + 2'd1;
            if (step == 2'd1)
              state <= STATE_IDLE;
          end

        STATE_PIXEL_HEAD:
          if (room) begin
            step <= step + 2'd1;
            if (step == 2'd2) begin
              if (!held_full)
                state <= STATE_IDLE;
              else if (held_sca)
                state <= STATE_PIXEL_COUNTS;
              else
                state <= STATE_PIXEL_DRAIN;
              channel <= '0;
            end
          end

        // Read the extension words of every channel after the eighth
        // spectrum, from the same drain streams
        STATE_PIXEL_DRAIN:
          if (take && last_word) begin
            channel <= channel + 3'd1;
            if (channel == 3'd7) begin
              if (EXTENSION_WORDS == 0) begin
                state          <= STATE_IDLE;
                record_drained <= 1'b1;
              end else begin
                state <= STATE_PIXEL_COUNTS;
              end
            end
          end

        // An SCA record has no spectra and starts here
        STATE_PIXEL_COUNTS:
          if (take && last_word) begin
            channel <= channel + 3'd1;
            if (channel == 3'd7) begin
              state          <= STATE_IDLE;
              record_drained <= 1'b1;
            end
          end

        STATE_LIST_HEAD:
          if (room) begin
            state         <= STATE_LIST_DATA;
            list_sequence <= list_sequence + 16'd1;
          end

        STATE_LIST_DATA:
          if (list_ready && list_count == 9'd1)
            state <= STATE_IDLE;

        STATE_TRACE_HEAD:
          state <= STATE_TRACE_DATA;

        STATE_TRACE_DATA:
          if (take && last_word)
            state <= STATE_IDLE;

        STATE_SPECTRUM_HEAD:
          if (room) begin
            step <= step + 2'd1;
            if (step == 2'd1)
              state <= STATE_SPECTRUM_DATA;
          end

        STATE_SPECTRUM_DATA:
          if (take && last_word)
            state <= STATE_IDLE;

        default:
          state <= STATE_IDLE;
      endcase
    end

endmodule
