// ECP5 block RAM model

`timescale 1ns/1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter WID                 = 0,
  parameter INIT_DATA           = "STATIC",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
  input  logic ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
  input  logic ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Storage in 2,048 nine-bit bytes. The 1, 2 and 4-bit modes use bits 7:0
  // of each byte, so the ninth bit is reached only in the 9, 18 and 36-bit modes.
  logic [8:0] mem [0:2047];

  localparam int WRITE_MODE_A = WRITEMODE_A == "WRITETHROUGH" ? 1 : WRITEMODE_A == "READBEFOREWRITE" ? 2 : 0;
  localparam int WRITE_MODE_B = WRITEMODE_B == "WRITETHROUGH" ? 1 : WRITEMODE_B == "READBEFOREWRITE" ? 2 : 0;
  localparam logic [39:0] SELECT_TEXT_A = CSDECODE_A;
  localparam logic [39:0] SELECT_TEXT_B = CSDECODE_B;
  localparam logic [2:0]  SELECT_A = {SELECT_TEXT_A[16], SELECT_TEXT_A[8], SELECT_TEXT_A[0]};
  localparam logic [2:0]  SELECT_B = {SELECT_TEXT_B[16], SELECT_TEXT_B[8], SELECT_TEXT_B[0]};

  function automatic bit valid_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // Refuse what the model does not cover
  initial begin
    if (!valid_width(DATA_WIDTH_A) || !valid_width(DATA_WIDTH_B))
      $fatal(1, "DP16KD: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD: a 36-bit read needs a 36-bit write port");
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "DP16KD: REGMODE %s, %s is not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD: RESETMODE %s is not modelled", RESETMODE);
    if (WRITEMODE_A != "NORMAL" && WRITE_MODE_A == 0 || WRITEMODE_B != "NORMAL" && WRITE_MODE_B == 0)
      $fatal(1, "DP16KD: WRITEMODE %s, %s is not modelled", WRITEMODE_A, WRITEMODE_B);
    if (CLKAMUX != "CLKA" && CLKAMUX != "INV" || CLKBMUX != "CLKB" && CLKBMUX != "INV")
      $fatal(1, "DP16KD: clock multiplexers %s, %s are not modelled", CLKAMUX, CLKBMUX);
  end

  // Load the initial values, sixteen 18-bit words in 20-bit slots per INITVAL
  function automatic logic [319:0] initial_row(input int row);
    case (row)
      0: return INITVAL_00;
      1: return INITVAL_01;
      2: return INITVAL_02;
      3: return INITVAL_03;
      4: return INITVAL_04;
      5: return INITVAL_05;
      6: return INITVAL_06;
      7: return INITVAL_07;
      8: return INITVAL_08;
      9: return INITVAL_09;
      10: return INITVAL_0A;
      11: return INITVAL_0B;
      12: return INITVAL_0C;
      13: return INITVAL_0D;
      14: return INITVAL_0E;
      15: return INITVAL_0F;
      16: return INITVAL_10;
      17: return INITVAL_11;
      18: return INITVAL_12;
      19: return INITVAL_13;
      20: return INITVAL_14;
      21: return INITVAL_15;
      22: return INITVAL_16;
      23: return INITVAL_17;
      24: return INITVAL_18;
      25: return INITVAL_19;
      26: return INITVAL_1A;
      27: return INITVAL_1B;
      28: return INITVAL_1C;
      29: return INITVAL_1D;
      30: return INITVAL_1E;
      31: return INITVAL_1F;
      32: return INITVAL_20;
      33: return INITVAL_21;
      34: return INITVAL_22;
      35: return INITVAL_23;
      36: return INITVAL_24;
      37: return INITVAL_25;
      38: return INITVAL_26;
      39: return INITVAL_27;
      40: return INITVAL_28;
      41: return INITVAL_29;
      42: return INITVAL_2A;
      43: return INITVAL_2B;
      44: return INITVAL_2C;
      45: return INITVAL_2D;
      46: return INITVAL_2E;
      47: return INITVAL_2F;
      48: return INITVAL_30;
      49: return INITVAL_31;
      50: return INITVAL_32;
      51: return INITVAL_33;
      52: return INITVAL_34;
      53: return INITVAL_35;
      54: return INITVAL_36;
      55: return INITVAL_37;
      56: return INITVAL_38;
      57: return INITVAL_39;
      58: return INITVAL_3A;
      59: return INITVAL_3B;
      60: return INITVAL_3C;
      61: return INITVAL_3D;
      62: return INITVAL_3E;
      63: return INITVAL_3F;
      default: return '0;
    endcase
  endfunction

  initial begin
    logic [319:0] row;
    logic [17:0]  word;
    for (int index = 0; index < 64; index++) begin
      row = initial_row(index);
      for (int slot = 0; slot < 16; slot++) begin
        word = row[20 * slot +: 18];
        mem[2 * (16 * index + slot)]     = word[8:0];
        mem[2 * (16 * index + slot) + 1] = word[17:9];
      end
    end
  end

  // Byte and bit position of an access
  function automatic int first_byte(input int width, input logic [13:0] address);
    case (width)
      36:      return 4 * int'(address[13:5]);
      18:      return 2 * int'(address[13:4]);
      9:       return int'(address[13:3]);
      4:       return int'(address[13:2]) / 2;
      2:       return int'(address[13:1]) / 4;
      default: return int'(address[13:0]) / 8;
    endcase
  endfunction

  function automatic int bit_offset(input int width, input logic [13:0] address);
    case (width)
      4:       return 4 * int'(address[2]);
      2:       return 2 * int'(address[2:1]);
      1:       return int'(address[2:0]);
      default: return 0;
    endcase
  endfunction

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] word;
    int          first;
    int          offset;
    word   = '0;
    first  = first_byte(width, address);
    offset = bit_offset(width, address);
    if (width >= 9)
      for (int lane = 0; lane < width / 9; lane++)
        word[9 * lane +: 9] = mem[first + lane];
    else
      for (int index = 0; index < width; index++)
        word[index] = mem[first][offset + index];
    return word;
  endfunction

  // Word as it reads after a write of data with the given byte enables
  function automatic logic [35:0] written_word(input int width, input logic [35:0] old, input logic [35:0] data,
                                               input logic [3:0] enables);
    logic [35:0] word;
    word = old;
    if (width >= 18) begin
      for (int lane = 0; lane < width / 9; lane++)
        if (enables[lane])
          word[9 * lane +: 9] = data[9 * lane +: 9];
    end else begin
      for (int index = 0; index < width; index++)
        word[index] = data[index];
    end
    return word;
  endfunction

  // Port pins
  logic [1:0]       clock, enable, write_enable, reset, output_enable;
  logic [1:0][13:0] address;
  logic [1:0][17:0] data;

  assign clock[0] = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock[1] = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign enable[0] = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  assign enable[1] = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
  assign write_enable  = {WEB, WEA};
  assign reset         = {RSTB, RSTA};
  assign output_enable = {OCEB, OCEA};
  assign address[0] = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address[1] = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data[0] = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                    DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data[1] = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                    DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

  for (genvar port = 0; port < 2; port++) begin : ports
    localparam int WIDTH      = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
    localparam int WRITE_MODE = port == 0 ? WRITE_MODE_A : WRITE_MODE_B;
    localparam bit WRITE_ONLY = port == 0 && DATA_WIDTH_A == 36;
    localparam bit READ_ONLY  = port == 1 && DATA_WIDTH_A == 36;

    // In the 36-bit mode port A writes DIB:DIA and port B reads onto DOB:DOA.
    // In the 18 and 36-bit modes the low address lines carry the byte write
    // enables (AD1:0, AD3:0), as yosys' ECP5 block RAM mapping drives them.
    logic [35:0] word_in;
    logic [3:0]  enables;
    logic        writing;
    logic [35:0] latch = '0;
    logic [35:0] held = '0;

    assign word_in = WIDTH == 36 ? {data[1], data[0]} : {18'b0, data[port]};
    assign enables = WIDTH == 36 ? address[port][3:0] : WIDTH == 18 ? {2'b00, address[port][1:0]} : 4'b0001;
    assign writing = enable[port] && write_enable[port] && !READ_ONLY;

    // Write on the clock edge. Memory updates are nonblocking, so a read on
    // either port at the same edge returns the old word.
    always @(posedge clock[port]) begin
      int         first;
      int         offset;
      logic [8:0] merged;
      if (writing) begin
        first  = first_byte(WIDTH, address[port]);
        offset = bit_offset(WIDTH, address[port]);
        if (WIDTH >= 9) begin
          for (int lane = 0; lane < (WIDTH + 8) / 9; lane++)
            if (enables[lane])
              mem[first + lane] <= word_in[9 * lane +: 9];
        end else begin
          merged = mem[first];
          for (int index = 0; index < WIDTH; index++)
            merged[offset + index] = word_in[index];
          mem[first] <= merged;
        end
      end
    end

    // Read into the output latch, then the optional output register
    if (RESETMODE == "ASYNC") begin : async_reset
      always @(posedge clock[port] or posedge reset[port]) begin
        if (reset[port])
          latch <= '0;
        else if (enable[port] && !WRITE_ONLY && !(writing && WRITE_MODE == 0))
          latch <= writing && WRITE_MODE == 1
                 ? written_word(WIDTH, read_word(WIDTH, address[port]), word_in, enables)
                 : read_word(WIDTH, address[port]);
      end

      always @(posedge clock[port] or posedge reset[port]) begin
        if (reset[port])
          held <= '0;
        else if (output_enable[port])
          held <= latch;
      end
    end else begin : sync_reset
      always @(posedge clock[port]) begin
        if (reset[port])
          latch <= '0;
        else if (enable[port] && !WRITE_ONLY && !(writing && WRITE_MODE == 0))
          latch <= writing && WRITE_MODE == 1
                 ? written_word(WIDTH, read_word(WIDTH, address[port]), word_in, enables)
                 : read_word(WIDTH, address[port]);
      end

      always @(posedge clock[port]) begin
        if (reset[port])
          held <= '0;
        else if (output_enable[port])
          held <= latch;
      end
    end
  end

  // Outputs
  logic [35:0] out_a, out_b;

  assign out_a = REGMODE_A == "OUTREG" ? ports[0].held : ports[0].latch;
  assign out_b = REGMODE_B == "OUTREG" ? ports[1].held : ports[1].latch;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
