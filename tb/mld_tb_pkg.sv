// Demapper testbench definitions

package mld_tb_pkg;

  // Register offsets
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] SET_OFFSET = 12'h010;
  localparam logic [11:0] IRQ_STATUS_OFFSET = 12'h020;
  localparam logic [11:0] IRQ_ENABLE_OFFSET = 12'h024;
  localparam logic [11:0] CAPTURE_OFFSET = 12'h030;
  localparam logic [11:0] TONES_OFFSET = 12'h034;
  localparam logic [11:0] BEATS_OFFSET = 12'h038;

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h4D4C_0401;
  localparam logic [31:0] SET_RESET_VALUE = 32'hFFFF_F000;
  localparam logic [31:0] SET_MASK = 32'hFFFF_F733;

  // Responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // One tone with the beat that the reference model expects for it
  typedef struct packed {
    logic [191:0] data;
    logic [1:0]   set_index;
    logic         last;
    logic [31:0]  set_value;
    logic [63:0]  beat;
  } tone_item_t;

  // One expected beat
  typedef struct packed {
    logic [63:0] beat;
    logic        last;
    logic        moderr;
    logic [31:0] number;
  } beat_item_t;

  // Make the address that the instance below must see
  function automatic logic [15:0] forwarded_address(logic [15:0] address);
    logic [15:0] result;
    result = address;
    result[13:12] = address[13:12] - 2'd1;
    return result;
  endfunction

  // Answers of the model of the instances below, derived from the address it receives
  function automatic logic [31:0] chain_read_data(logic [15:0] address);
    return {address ^ 16'h5A3C, ~address};
  endfunction

  function automatic logic [1:0] chain_response(logic [15:0] address);
    case (address[3:2])
      2'd1: return RESP_SLVERR;
      2'd2: return RESP_DECERR;
      default: return RESP_OKAY;
    endcase
  endfunction

endpackage
