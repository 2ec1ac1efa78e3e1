package lofa_pkg;

  // sizing
  localparam int LANES_PER_SLICE = 1;
  localparam int SLICES = 4;
  localparam int LANES = SLICES * LANES_PER_SLICE;

  // lane stream
  localparam int BEAT_BITS = 512;
  localparam int BEAT_BYTES = 64;
  localparam int EMPTY_BITS = 6;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // field widths
  localparam int MAC_BITS = 48;
  localparam int SID_BITS = 24;
  localparam int KEY_BITS = SID_BITS + MAC_BITS;
  localparam int KEY_HI_BITS = KEY_BITS - 11;
  localparam int ADDR_BITS = 48;
  localparam int EP_ID_BITS = 10;
  localparam int TAG_BITS = 4;
  localparam int SEARCH_CREDITS = 8;
  localparam int MAP_DATA_BITS = 64;
  localparam int ROW_BITS = 128;

  // ethertypes and ports
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_BTAG = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_ITAG = 16'h88E7;
  localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88B5;
  localparam logic [15:0] VXLAN_UDP_PORT = 16'd4789;
  localparam int VXLAN_HEADER_BYTES = 50;
  localparam int PBB_HEADER_BYTES = 22;
  localparam int PBB_MAX_BYTES = 1600;

  // search kinds
  localparam logic SEARCH_DA = 1'b0;
  localparam logic SEARCH_SA = 1'b1;

  // endpoint kinds, also the network a frame came from
  localparam logic KIND_VTEP = 1'b0;
  localparam logic KIND_BMAC = 1'b1;

  // map entry
  localparam int MAP_VALID = 63;
  localparam int MAP_KEY_LSB = 34;
  localparam int MAP_VALUE_LSB = 10;
  localparam int MAP_FLOOD_LSB = 0;

  // MAC table row
  localparam int MAC_VALID = 127;
  localparam int MAC_STATIC = 126;
  localparam int MAC_AGE_LSB = 124;
  localparam int MAC_KEY_HI_LSB = 63;
  localparam int MAC_EP_ID_LSB = 53;
  localparam int MAC_SRC_KIND = 52;
  localparam int MAC_SRC_ADDR_LSB = 4;

  // endpoint table row
  localparam int EP_VALID = 127;
  localparam int EP_KIND = 126;
  localparam int EP_ADDR_LSB = 78;
  localparam int EP_NEXTHOP_LSB = 30;

  // configuration opcodes and targets
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] TARGET_VNI_MAP = 8'h01;
  localparam logic [7:0] TARGET_ISID_MAP = 8'h02;
  localparam logic [7:0] TARGET_SLICE_REG = 8'h03;
  localparam logic [7:0] TARGET_ENDPOINT = 8'h04;
  localparam logic [7:0] TARGET_MAC = 8'h05;
  localparam logic [7:0] TARGET_TOP_REG = 8'h06;
  localparam logic [7:0] TARGET_COUNTER = 8'h07;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h01;
  localparam logic [7:0] STATUS_BAD_INDEX = 8'h02;

  // map_wr_ targets inside a slice
  localparam logic [1:0] SLICE_VNI_MAP = 2'd0;
  localparam logic [1:0] SLICE_ISID_MAP = 2'd1;
  localparam logic [1:0] SLICE_REG = 2'd2;
  localparam logic [1:0] SLICE_COUNTER = 2'd3;

  // map row: the three key bytes folded
  function automatic logic [7:0] map_row(input logic [23:0] key);
    return key[23:16] ^ key[15:8] ^ key[7:0];
  endfunction

  // endpoint row for learning: the six address bytes folded
  function automatic logic [7:0] endpoint_row(input logic [47:0] address);
    return address[47:40] ^ address[39:32] ^ address[31:24] ^ address[23:16] ^ address[15:8] ^ address[7:0];
  endfunction

  // MAC table index {bank[2:0], row[7:0]} of a way; invertible, so a row keeps key[71:11] only
  function automatic logic [10:0] mac_index(input logic way, input logic [71:0] key);
    logic [65:0] high;
    logic [10:0] chunk;
    logic [10:0] fold;
    high = {5'd0, key[71:11]};
    fold = '0;
    for (int i = 0; i < 6; i++) begin
      chunk = high[11 * i +: 11];
      if (way)
        chunk = (chunk << i) | (chunk >> (11 - i));
      fold = fold ^ chunk;
    end
    return key[10:0] ^ fold;
  endfunction

endpackage
