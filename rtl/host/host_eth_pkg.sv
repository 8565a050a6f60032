// Host link framing

package host_eth_pkg;

  localparam logic [15:0] HOST_ETHERTYPE = 16'h88B5;
  localparam logic [47:0] HOST_MAC_RESET = 48'h02_00_00_4C_42_41;
  localparam int          MAX_OPS        = 128;
  localparam int          MIN_FRAME      = 64;    // destination to FCS
  localparam int          MAX_FRAME      = 1518;
  localparam int          HEADER_BYTES   = 14;
  localparam int          IFG_BYTES      = 12;

  // Frame buffers hold 512 words of 32 bits, a pointer has one wrap bit more
  localparam int BUF_ADDR_W = 9;
  typedef logic [BUF_ADDR_W:0] buf_ptr_t;

  // A request frame waiting in the receive buffer
  typedef struct packed {
    logic [47:0] src_mac;
  } rx_desc_t;

  // A response frame waiting in the transmit buffer
  typedef struct packed {
    logic [47:0]         dst_mac;
    logic [47:0]         src_mac;
    logic [BUF_ADDR_W:0] words;
  } tx_desc_t;

  // Ethernet CRC-32, reflected, one byte
  localparam logic [31:0] CRC32_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC32_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ CRC32_POLY) : (c >> 1);
    return c;
  endfunction

  function automatic buf_ptr_t bin2gray(input buf_ptr_t b);
    return b ^ (b >> 1);
  endfunction

  function automatic buf_ptr_t gray2bin(input buf_ptr_t g);
    buf_ptr_t b;
    b[BUF_ADDR_W] = g[BUF_ADDR_W];
    for (int i = BUF_ADDR_W - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

endpackage
