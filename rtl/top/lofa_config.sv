module lofa_config
  import lofa_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // commands from slice 0, held in the band's edge registers from one valid to the next, and the
  // replies
  input  logic                          command_valid,
  input  logic [7:0]                    opcode,
  input  logic [7:0]                    target,
  input  logic [15:0]                   index,
  input  logic [ROW_BITS-1:0]           command_data,

  output logic                          cfg_rsp_valid,
  output logic [7:0]                    cfg_rsp_status,
  output logic [ROW_BITS-1:0]           cfg_rsp_data,

  // map and register access, which the edge registers of every slice take when map_send is set, and the
  // slices' answers, held in the edge registers
  output logic                          map_send,
  output logic                          map_read,
  output logic [1:0]                    map_target,
  output logic [9:0]                    map_index,
  output logic [MAP_DATA_BITS-1:0]      map_data,

  input  logic [SLICES-1:0]             answer_valid,
  input  logic [SLICES-1:0][MAP_DATA_BITS-1:0] answer_data,

  // endpoint table
  output logic                          ep_valid,
  output logic                          ep_write,
  output logic [3:0]                    ep_mask,
  output logic [7:0]                    ep_row,
  output logic [ROW_BITS-1:0]           ep_wdata,
  input  logic                          ep_done,
  input  logic [4*ROW_BITS-1:0]         ep_rdata,

  // MAC table, through the table writer
  output logic                          mac_valid,
  output logic                          mac_write,
  output logic [3:0]                    mac_bank,
  output logic [7:0]                    mac_row,
  output logic [ROW_BITS-1:0]           mac_wdata,
  input  logic                          mac_done,
  input  logic                          mac_refused,
  input  logic [ROW_BITS-1:0]           mac_rdata,

  // top registers
  output logic [31:0]                   age_period,
  output logic                          learn_enable,
  input  logic                          count_learned,
  input  logic                          count_moved,
  input  logic                          count_aged_out,
  input  logic [COUNT_BITS-1:0]         count_overflow,
  input  logic                          count_no_endpoint,
  input  logic                          count_table_full
);

  // a MAC row whose key is valid in the other way is refused, so a key is never held twice
  localparam logic [7:0] STATUS_KEY_IN_OTHER_WAY = 8'h03;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MAP_WAIT,
    EP_WAIT,
    EP_READ,
    MAC_WAIT
  } state_t;

  state_t state;

  logic [ROW_BITS-1:0] data;

  // decode
  logic       is_write;
  logic       to_slices;
  logic       to_endpoint;
  logic       to_top;
  logic [7:0] status;
  logic [1:0] slice_target;
  logic [$clog2(SLICES)-1:0] answer_slice;

  logic       decode_opcode_ok;
  logic       decode_target_ok;
  logic       decode_index_ok;
  logic       decode_read_only;
  logic [2:0] decode_lane;
  logic       command_ok;
  logic       index_ok;
  logic       write_read_only;

  always_comb begin
    decode_opcode_ok = (opcode == OP_WRITE) || (opcode == OP_READ);
    decode_target_ok = (target >= TARGET_VNI_MAP) && (target <= TARGET_COUNTER);
    decode_lane = index[5:3];
    case (target)
      TARGET_VNI_MAP,
      TARGET_ISID_MAP,
      TARGET_ENDPOINT:  decode_index_ok = (index[15:10] == '0);
      TARGET_SLICE_REG: decode_index_ok = (index[15:2] == '0);
      TARGET_MAC:       decode_index_ok = (index[15:12] == '0);
      TARGET_TOP_REG:   decode_index_ok = (index[15:3] == '0);
      default:          decode_index_ok = (index[15:6] == '0) && (32'(decode_lane) < LANES);
    endcase
    decode_read_only = (target == TARGET_COUNTER) || ((target == TARGET_TOP_REG) && (index[2:0] >= 3'd2));
  end

  // the checks are registered in the cycle after landing and give the status a cycle later, because the
  // command lands beside slice 0 and the status is used across the block
  always_ff @(posedge clk) begin
    command_ok <= decode_opcode_ok && decode_target_ok;
    index_ok <= decode_index_ok;
    write_read_only <= (opcode == OP_WRITE) && decode_read_only;
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      is_write <= (opcode == OP_WRITE);
      to_slices <= (target == TARGET_VNI_MAP) || (target == TARGET_ISID_MAP) ||
                   (target == TARGET_SLICE_REG) || (target == TARGET_COUNTER);
      to_endpoint <= (target == TARGET_ENDPOINT);
      to_top <= (target == TARGET_TOP_REG);
      if (!command_ok)
        status <= STATUS_BAD_COMMAND;
      else if (!index_ok)
        status <= STATUS_BAD_INDEX;
      else if (write_read_only)
        status <= STATUS_BAD_COMMAND;
      else
        status <= STATUS_OK;
      case (target)
        TARGET_VNI_MAP:   slice_target <= SLICE_VNI_MAP;
        TARGET_ISID_MAP:  slice_target <= SLICE_ISID_MAP;
        TARGET_SLICE_REG: slice_target <= SLICE_REG;
        default:          slice_target <= SLICE_COUNTER;
      endcase
      if (target == TARGET_COUNTER)
        answer_slice <= $clog2(SLICES)'(decode_lane / 3'(LANES_PER_SLICE));
      else
        answer_slice <= '0;
    end
  end

  // top registers and counters
  logic        control;
  logic [31:0] learned;
  logic [31:0] moved;
  logic [31:0] aged_out;
  logic [31:0] learn_overflow;
  logic [31:0] learn_no_endpoint;
  logic [31:0] table_full;
  logic        top_write;
  logic [31:0] top_read_data;

  assign top_write = (state == EXECUTE) && to_top && is_write && (status == STATUS_OK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_period <= '0;
      control <= 1'b1;
    end else if (top_write) begin
      if (index[2:0] == 3'd0)
        age_period <= data[31:0];
      if (index[2:0] == 3'd1)
        control <= data[0];
    end
  end

  assign learn_enable = control;

  lofa_event_counter u_learned (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_learned),
    .count (learned)
  );

  lofa_event_counter u_moved (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_moved),
    .count (moved)
  );

  lofa_event_counter u_aged_out (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_aged_out),
    .count (aged_out)
  );

  lofa_event_counter #(
    .STEP_BITS (COUNT_BITS)
  ) u_learn_overflow (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_overflow),
    .count (learn_overflow)
  );

  lofa_event_counter u_learn_no_endpoint (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_no_endpoint),
    .count (learn_no_endpoint)
  );

  lofa_event_counter u_table_full (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .step  (count_table_full),
    .count (table_full)
  );

  always_comb begin
    case (index[2:0])
      3'd0:    top_read_data = age_period;
      3'd1:    top_read_data = {31'd0, control};
      3'd2:    top_read_data = learned;
      3'd3:    top_read_data = moved;
      3'd4:    top_read_data = aged_out;
      3'd5:    top_read_data = learn_overflow;
      3'd6:    top_read_data = learn_no_endpoint;
      default: top_read_data = table_full;
    endcase
  end

  // command sequence
  logic answer_seen;
  logic finish;

  assign answer_seen = answer_valid[answer_slice];

  always_comb begin
    case (state)
      EXECUTE:  finish = (status != STATUS_OK) || to_top;
      MAP_WAIT: finish = answer_seen;
      EP_WAIT:  finish = ep_done && is_write;
      EP_READ:  finish = 1'b1;
      MAC_WAIT: finish = mac_done;
      default:  finish = 1'b0;
    endcase
  end

  // an endpoint read lands in the working data register first, since the endpoint banks are too far from
  // the reply register for one cycle; the register loads while the read waits, so that its enable does
  // not depend on the grant, and the last load is the read data
  always_ff @(posedge clk) begin
    if (state == DECODE)
      data <= command_data;
    else if (state == EP_WAIT && !is_write)
      data <= ep_rdata[ROW_BITS*index[9:8] +: ROW_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ep_valid <= 1'b0;
      mac_valid <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= finish;
      case (state)
        IDLE:
          if (command_valid)
            state <= DECODE;
        DECODE:
          state <= EXECUTE;
        EXECUTE:
          if (status != STATUS_OK || to_top)
            state <= IDLE;
          else if (to_slices)
            state <= MAP_WAIT;
          else if (to_endpoint) begin
            state <= EP_WAIT;
            ep_valid <= 1'b1;
          end else begin
            state <= MAC_WAIT;
            mac_valid <= 1'b1;
          end
        MAP_WAIT:
          if (answer_seen)
            state <= IDLE;
        EP_WAIT:
          if (ep_done) begin
            state <= is_write ? IDLE : EP_READ;
            ep_valid <= 1'b0;
          end
        EP_READ:
          state <= IDLE;
        MAC_WAIT:
          if (mac_done) begin
            state <= IDLE;
            mac_valid <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // reply, read data for a read and the command's own data otherwise
  always_ff @(posedge clk) begin
    if (finish) begin
      if (state == MAC_WAIT && mac_refused)
        cfg_rsp_status <= STATUS_KEY_IN_OTHER_WAY;
      else
        cfg_rsp_status <= status;
      if (!is_write && status == STATUS_OK) begin
        case (state)
          EXECUTE:  cfg_rsp_data <= {96'd0, top_read_data};
          MAP_WAIT: cfg_rsp_data <= {64'd0, answer_data[answer_slice]};
          EP_READ:  cfg_rsp_data <= data;
          default:  cfg_rsp_data <= mac_rdata;
        endcase
      end else begin
        cfg_rsp_data <= data;
      end
    end
  end

  // endpoint and MAC requests hold the command fields
  assign ep_write = is_write;
  assign ep_mask = 4'b0001 << index[9:8];
  assign ep_row = index[7:0];
  assign ep_wdata = data;
  assign mac_write = is_write;
  assign mac_bank = index[11:8];
  assign mac_row = index[7:0];
  assign mac_wdata = data;

  // slice commands
  assign map_send = (state == EXECUTE) && (status == STATUS_OK) && to_slices;
  assign map_read = !is_write;
  assign map_target = slice_target;
  assign map_index = index[9:0];
  assign map_data = data[MAP_DATA_BITS-1:0];

endmodule
