module lofa_search
  import lofa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          init_done,

  // lane search ports, as they leave the slices
  input  logic [LANES-1:0]              srch_req_valid,
  input  logic [LANES-1:0]              srch_req_kind,
  input  logic [LANES*TAG_BITS-1:0]     srch_req_tag,
  input  logic [LANES*KEY_BITS-1:0]     srch_req_key,
  input  logic [LANES*EP_ID_BITS-1:0]   srch_req_flood,
  input  logic [LANES-1:0]              srch_req_src_kind,
  input  logic [LANES*ADDR_BITS-1:0]    srch_req_src_addr,
  output logic [LANES-1:0]              srch_req_credit,

  output logic [LANES-1:0]              srch_rsp_valid,
  output logic [LANES-1:0]              srch_rsp_kind,
  output logic [LANES*TAG_BITS-1:0]     srch_rsp_tag,
  output logic [LANES-1:0]              srch_rsp_drop,
  output logic [LANES-1:0]              srch_rsp_ep_kind,
  output logic [LANES*ADDR_BITS-1:0]    srch_rsp_ep_addr,
  output logic [LANES*MAC_BITS-1:0]     srch_rsp_ep_nexthop,

  // SA results for the learn queue, one pulse per lane
  output logic [LANES-1:0]              sa_valid,
  output logic [LANES*2-1:0]            sa_event,
  output logic [LANES*KEY_BITS-1:0]     sa_key,
  output logic [LANES-1:0]              sa_src_kind,
  output logic [LANES*ADDR_BITS-1:0]    sa_src_addr,
  output logic [LANES*4-1:0]            sa_bank,
  output logic [LANES*8-1:0]            sa_row,

  // table writer access to the MAC banks
  input  logic                          wr_valid,
  input  logic                          wr_write,
  input  logic [3:0]                    wr_bank,
  input  logic [7:0]                    wr_row,
  input  logic [ROW_BITS-1:0]           wr_data,
  output logic                          wr_grant,
  output logic                          wr_rdata_valid,
  output logic [ROW_BITS-1:0]           wr_rdata,

  // endpoint bank access for learning and configuration
  input  logic                          ep_valid,
  input  logic                          ep_write,
  input  logic [3:0]                    ep_mask,
  input  logic [7:0]                    ep_row,
  input  logic [ROW_BITS-1:0]           ep_wdata,
  output logic                          ep_grant,
  output logic                          ep_rdata_valid,
  output logic [4*ROW_BITS-1:0]         ep_rdata,

  input  logic                          test_enable
);

  localparam int WAY_BANKS = 8;
  localparam int MAC_BANKS = 2 * WAY_BANKS;
  localparam int EP_BANKS = 4;
  localparam int RESULT_BITS = EP_ID_BITS + 3 + ADDR_BITS;
  localparam int ENDPOINT_BITS = 2 + ADDR_BITS + MAC_BITS;
  localparam int STARVE_CYCLES = 16;

  // local reset and clearing after reset
  logic                                        reset_n;
  logic [7:0]                                  clear_row;
  logic                                        checks_armed;

  // lanes to MAC banks
  logic [LANES-1:0][1:0][7:0]                  bank_request;
  logic [LANES-1:0][1:0]                       bank_granted;
  logic [LANES-1:0][1:0][7:0]                  bank_row;
  logic [LANES-1:0][KEY_HI_BITS-1:0]           bank_key;

  // MAC banks
  logic [MAC_BANKS-1:0]                        mac_writer_request;
  logic [MAC_BANKS-1:0]                        mac_writer_granted;
  logic [MAC_BANKS-1:0][LANES-1:0]             mac_grant;
  logic [MAC_BANKS/2-1:0][LANES-1:0][KEY_HI_BITS-1:0] pair_key;
  logic [1:0][WAY_BANKS-1:0]                   mac_hit;
  logic [1:0][WAY_BANKS-1:0][RESULT_BITS-1:0]  mac_result;
  logic [MAC_BANKS-1:0]                        mac_writer_held;
  logic [MAC_BANKS-1:0][ROW_BITS-1:0]          mac_row;

  // table writer port
  logic [4:0]                                  writer_wait;
  logic                                        writer_starved;
  logic [1:0][7:0]                             writer_row;
  logic [1:0]                                  writer_write;
  logic [1:0][ROW_BITS-1:0]                    writer_data;
  logic [1:0]                                  writer_row_granted;
  logic [1:0]                                  writer_row_held;
  logic [1:0][ROW_BITS-1:0]                    writer_row_next;
  logic [1:0][ROW_BITS-1:0]                    writer_row_data;

  // endpoint requests and banks
  logic [LANES-1:0][3:0]                       endpoint_request;
  logic [LANES-1:0][EP_ID_BITS-1:0]            endpoint_id;
  logic [LANES-1:0]                            endpoint_served;
  logic [LANES-1:0][LANES-1:0]                 endpoint_same;
  logic [EP_BANKS-1:0][LANES-1:0]              ep_bank_request;
  logic [LANES-1:0][7:0]                       ep_lane_row;
  logic [EP_BANKS-1:0]                         ep_busy;
  logic                                        port_request;
  logic                                        port_take;
  logic [EP_BANKS-1:0]                         ep_port_take;
  logic [EP_BANKS-1:0]                         ep_port_force;
  logic [EP_BANKS-1:0][LANES-1:0]              ep_served;
  logic [EP_BANKS-1:0][ROW_BITS-1:0]           ep_data;
  logic [EP_BANKS-1:0][ENDPOINT_BITS-1:0]      endpoint_data;

  // endpoint port
  logic [4:0]                                  port_wait;
  logic                                        port_starved;
  logic                                        port_read;

  // local reset copy; the lanes and the banks register their own, since the search takes its reset one
  // stage earlier than the other units
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // clearing after reset
  // every bank writes zero to one row per cycle for 256 cycles after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == 8'hFF)
        init_done <= 1'b1;
    end
  end

  // the lanes' checks start once the clearing has ended and its counter has wrapped to zero
  assign checks_armed = init_done & (clear_row == 8'h00);

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lofa_search_lane #(
      .RESULT_BITS   (RESULT_BITS),
      .ENDPOINT_BITS (ENDPOINT_BITS)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (test_enable),
      .checks_armed     (checks_armed),
      .req_valid        (srch_req_valid[lane]),
      .req_kind         (srch_req_kind[lane]),
      .req_tag          (srch_req_tag[lane*TAG_BITS +: TAG_BITS]),
      .req_key          (srch_req_key[lane*KEY_BITS +: KEY_BITS]),
      .req_flood        (srch_req_flood[lane*EP_ID_BITS +: EP_ID_BITS]),
      .req_src_kind     (srch_req_src_kind[lane]),
      .req_src_addr     (srch_req_src_addr[lane*ADDR_BITS +: ADDR_BITS]),
      .req_credit       (srch_req_credit[lane]),
      .rsp_valid        (srch_rsp_valid[lane]),
      .rsp_kind         (srch_rsp_kind[lane]),
      .rsp_tag          (srch_rsp_tag[lane*TAG_BITS +: TAG_BITS]),
      .rsp_drop         (srch_rsp_drop[lane]),
      .rsp_ep_kind      (srch_rsp_ep_kind[lane]),
      .rsp_ep_addr      (srch_rsp_ep_addr[lane*ADDR_BITS +: ADDR_BITS]),
      .rsp_ep_nexthop   (srch_rsp_ep_nexthop[lane*MAC_BITS +: MAC_BITS]),
      .sa_valid         (sa_valid[lane]),
      .sa_event         (sa_event[lane*2 +: 2]),
      .sa_key           (sa_key[lane*KEY_BITS +: KEY_BITS]),
      .sa_src_kind      (sa_src_kind[lane]),
      .sa_src_addr      (sa_src_addr[lane*ADDR_BITS +: ADDR_BITS]),
      .sa_bank          (sa_bank[lane*4 +: 4]),
      .sa_row           (sa_row[lane*8 +: 8]),
      .bank_request     (bank_request[lane]),
      .bank_granted     (bank_granted[lane]),
      .bank_row         (bank_row[lane]),
      .bank_key         (bank_key[lane]),
      .bank_hit         (mac_hit),
      .bank_result      (mac_result),
      .endpoint_request (endpoint_request[lane]),
      .endpoint_id      (endpoint_id[lane]),
      .endpoint_served  (endpoint_served[lane]),
      .endpoint_data    (endpoint_data)
    );
  end

  // MAC banks, way 0 in banks 0 to 7 and way 1 in banks 8 to 15
  for (genvar bank = 0; bank < MAC_BANKS; bank++) begin : g_mac
    localparam int WAY = bank / WAY_BANKS;
    localparam int INDEX = bank % WAY_BANKS;

    logic [LANES-1:0]                  request;
    logic [LANES-1:0][7:0]             lane_row;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_port
      assign request[lane] = bank_request[lane][WAY][INDEX];
      assign lane_row[lane] = bank_row[lane][WAY];
    end

    assign mac_writer_request[bank] = wr_valid & init_done & (wr_bank == 4'(bank));

    // each lane's key is copied into the channel of a pair of banks when either bank grants the lane,
    // so that the key crosses the band in a cycle of its own and is selected while the bank reads
    if (INDEX % 2 == 0) begin : g_key
      for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
        logic                   key_clk;
        logic [KEY_HI_BITS-1:0] key;

        lofa_clock_gate u_gate (
          .clk         (clk),
          .enable      (mac_grant[bank][lane] | mac_grant[bank + 1][lane]),
          .test_enable (test_enable),
          .gated_clk   (key_clk)
        );

        always_ff @(posedge key_clk) begin
          key <= bank_key[lane];
        end

        assign pair_key[bank / 2][lane] = key;
      end
    end

    lofa_mac_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .init_done      (init_done),
      .clear_row      (clear_row),
      .request        (request),
      .writer_request (mac_writer_request[bank]),
      .writer_force   (writer_starved),
      .grant          (mac_grant[bank]),
      .writer_granted (mac_writer_granted[bank]),
      .lane_row       (lane_row),
      .key_copy       (pair_key[bank / 2]),
      .writer_row     (writer_row[WAY]),
      .writer_write   (writer_write[WAY]),
      .writer_data    (writer_data[WAY]),
      .hit            (mac_hit[WAY][INDEX]),
      .row            (mac_row[bank]),
      .writer_held    (mac_writer_held[bank])
    );

    assign mac_result[WAY][INDEX] = {mac_row[bank][MAC_EP_ID_LSB +: EP_ID_BITS],
                                     mac_row[bank][MAC_STATIC],
                                     |mac_row[bank][MAC_AGE_LSB +: 2],
                                     mac_row[bank][MAC_SRC_KIND],
                                     mac_row[bank][MAC_SRC_ADDR_LSB +: ADDR_BITS]};
  end

  // grants back to the lanes, straight from the banks' grant registers, so that no path runs from a
  // lane to a bank and back in one cycle; a lane asks one bank per way, so an OR over the way will do
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int way = 0; way < 2; way++) begin
        bank_granted[lane][way] = 1'b0;
        for (int index = 0; index < WAY_BANKS; index++)
          bank_granted[lane][way] = bank_granted[lane][way] | mac_grant[way * WAY_BANKS + index][lane];
      end
    end
  end

  // table writer port
  // each bank grants the writer a cycle that no lane requests, or any cycle after STARVE_CYCLES
  // refusals; the grant is ORed over each row of banks and registered, so the writer is told a cycle
  // after the bank access, and no path runs from the lanes through a bank to the writer
  assign writer_starved = writer_wait >= 5'(STARVE_CYCLES);
  assign wr_grant = |writer_row_granted;

  always_ff @(posedge clk) begin
    if (!reset_n)
      writer_wait <= '0;
    else if (wr_valid & init_done & !wr_grant)
      writer_wait <= writer_wait + 1'b1;
    else
      writer_wait <= '0;
  end

  // the writer holds its operands until it sees its grant, so they are sampled every cycle, one copy
  // for each way's row of banks
  always_ff @(posedge clk) begin
    for (int way = 0; way < 2; way++) begin
      writer_row[way] <= wr_row;
      writer_write[way] <= wr_write;
      writer_data[way] <= wr_data;
    end
  end

  // writer reads, from the row register of the bank that holds one, ORed over each row of banks and
  // registered, so they reach the writer a cycle after the bank's row register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writer_row_granted <= '0;
      writer_row_held <= '0;
    end else begin
      for (int way = 0; way < 2; way++) begin
        writer_row_granted[way] <= |mac_writer_granted[way * WAY_BANKS +: WAY_BANKS];
        writer_row_held[way] <= |mac_writer_held[way * WAY_BANKS +: WAY_BANKS];
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      writer_row_next[way] = '0;
      for (int index = 0; index < WAY_BANKS; index++)
        writer_row_next[way] = writer_row_next[way] |
          ({ROW_BITS{mac_writer_held[way * WAY_BANKS + index]}} & mac_row[way * WAY_BANKS + index]);
    end
  end

  always_ff @(posedge clk) begin
    writer_row_data <= writer_row_next;
  end

  assign wr_rdata_valid = |writer_row_held;
  assign wr_rdata = writer_row_data[0] | writer_row_data[1];

  // endpoint requests; lanes on one bank that ask for the same row are marked pairwise
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      ep_lane_row[i] = endpoint_id[i][7:0];
      for (int j = 0; j < LANES; j++)
        endpoint_same[i][j] = (endpoint_id[i][7:0] == endpoint_id[j][7:0]);
      for (int k = 0; k < EP_BANKS; k++)
        ep_bank_request[k][i] = endpoint_request[i][k];
    end
  end

  for (genvar k = 0; k < EP_BANKS; k++) begin : g_endpoint
    assign ep_port_take[k] = port_take & ep_mask[k];
    assign ep_port_force[k] = port_starved & ep_mask[k];

    lofa_endpoint_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .init_done  (init_done),
      .clear_row  (clear_row),
      .request    (ep_bank_request[k]),
      .lane_row   (ep_lane_row),
      .same       (endpoint_same),
      .busy       (ep_busy[k]),
      .port_take  (ep_port_take[k]),
      .port_force (ep_port_force[k]),
      .served     (ep_served[k]),
      .port_row   (ep_row),
      .port_write (ep_write),
      .port_data  (ep_wdata),
      .data       (ep_data[k])
    );

    assign endpoint_data[k] = ep_data[k][EP_VALID:EP_NEXTHOP_LSB];
  end

  always_comb begin
    endpoint_served = '0;
    for (int k = 0; k < EP_BANKS; k++)
      endpoint_served = endpoint_served | ep_served[k];
  end

  // endpoint port
  // the port takes a cycle in which none of its banks is requested, or any cycle after
  // STARVE_CYCLES refusals, and reads or writes in that cycle; its grant is registered and shows
  // with the read data, so the port still asks in the cycle after its grant and is ignored then
  assign port_request = ep_valid & init_done & !ep_grant;
  assign port_starved = port_request & (port_wait >= 5'(STARVE_CYCLES));
  assign port_take = port_starved | (port_request & !(|(ep_busy & ep_mask)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ep_grant <= 1'b0;
      port_wait <= '0;
    end else begin
      ep_grant <= port_take;
      if (port_request & !port_take)
        port_wait <= port_wait + 1'b1;
      else
        port_wait <= '0;
    end
  end

  // port reads land in the caller's registers in the cycle after the bank read
  always_ff @(posedge clk) begin
    if (!reset_n)
      port_read <= 1'b0;
    else
      port_read <= port_take & !ep_write;
  end

  assign ep_rdata_valid = port_read;
  assign ep_rdata = ep_data;

endmodule
