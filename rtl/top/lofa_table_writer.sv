module lofa_table_writer
  import lofa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  init_done,
  input  logic                  learn_enable,

  // configuration reads and writes
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [3:0]            cfg_bank,
  input  logic [7:0]            cfg_row,
  input  logic [ROW_BITS-1:0]   cfg_wdata,
  output logic                  cfg_done,
  output logic                  cfg_refused,
  output logic [ROW_BITS-1:0]   cfg_rdata,

  // aging steps
  input  logic                  age_valid,
  input  logic [3:0]            age_bank,
  input  logic [7:0]            age_row,
  output logic                  age_done,

  // learn queue head
  input  logic                  queue_valid,
  input  logic [1:0]            queue_event,
  input  logic [KEY_BITS-1:0]   queue_key,
  input  logic                  queue_src_kind,
  input  logic [ADDR_BITS-1:0]  queue_src_addr,
  input  logic [3:0]            queue_bank,
  input  logic [7:0]            queue_row,
  output logic                  queue_pop,

  // endpoint lookup for learns
  output logic                  ep_valid,
  output logic [7:0]            ep_row,
  input  logic                  ep_done,
  input  logic [4*ROW_BITS-1:0] ep_rdata,

  // MAC banks
  output logic                  wr_valid,
  output logic                  wr_write,
  output logic [3:0]            wr_bank,
  output logic [7:0]            wr_row,
  output logic [ROW_BITS-1:0]   wr_data,
  input  logic                  wr_grant,
  input  logic                  wr_rdata_valid,
  input  logic [ROW_BITS-1:0]   wr_rdata,

  // counter events
  output logic                  count_learned,
  output logic                  count_moved,
  output logic                  count_aged_out,
  output logic                  count_no_endpoint,
  output logic                  count_table_full
);

  localparam logic [1:0] EVENT_REFRESH = 2'd2;
  localparam int EP_FIELD_BITS = ROW_BITS - EP_ADDR_LSB;

  typedef enum logic [2:0] {
    JOB_CONFIG_READ,
    JOB_CONFIG_WRITE,
    JOB_AGE,
    JOB_REFRESH,
    JOB_LEARN
  } job_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FIRST_REQUEST,
    FIRST_WAIT,
    SECOND_REQUEST,
    SECOND_WAIT,
    COMPARE,
    DECIDE,
    BUILD,
    WRITE_REQUEST,
    FINISH
  } state_t;

  state_t state;
  job_t   job;

  // work selection: configuration first, then aging and the queue in turn
  logic started;
  logic idle;
  logic follow;
  logic ready;
  logic pick_age;
  logic take_cfg;
  logic take_age;
  logic take_queue;
  logic last_age;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else
      started <= init_done;
  end

  assign idle = (state == IDLE);
  assign ready = idle && started;
  assign pick_age = age_valid && (!queue_valid || !last_age);
  assign take_cfg = ready && cfg_valid;
  assign take_age = ready && !cfg_valid && pick_age;
  assign take_queue = ready && !cfg_valid && !pick_age && queue_valid;
  assign queue_pop = (state == LOAD) && (job == JOB_LEARN || job == JOB_REFRESH);

  // job registers
  // the queue head is taken whole and hashed in LOAD
  // a learn reads way 0 first, a refresh the row the search hit
  // a configuration write of a valid row reads the other way at its key's index, and its own row is the second
  logic [KEY_BITS-1:0]    key;
  logic                   src_kind;
  logic [ADDR_BITS-1:0]   src_addr;
  logic [3:0]             first_bank;
  logic [7:0]             first_row;
  logic [3:0]             second_bank;
  logic [7:0]             second_row;
  logic [10:0]            key_index [2];
  logic [KEY_HI_BITS-1:0] cfg_key_high;
  logic [10:0]            cfg_key_low;
  logic                   cfg_check;
  logic                   cfg_way;
  logic                   dropped;

  // the key of a configured row, from its index and stored bits
  assign cfg_key_high = cfg_wdata[MAC_KEY_HI_LSB +: KEY_HI_BITS];
  assign cfg_key_low = {cfg_bank[2:0], cfg_row} ^ mac_index(cfg_bank[3], {cfg_key_high, 11'd0});
  assign cfg_check = cfg_write && cfg_wdata[MAC_VALID];

  assign key_index[0] = mac_index(1'b0, key);
  assign key_index[1] = mac_index(1'b1, key);
  assign dropped = (job == JOB_LEARN) && !learn_enable;

  // while idle the job registers follow the sources, so the take decision drives no data selects
  // follow is a copy of the idle state that carries this fan-out away from the state logic
  always_ff @(posedge clk) begin
    if (follow) begin
      if (cfg_valid) begin
        first_bank <= cfg_bank;
        first_row <= cfg_row;
        key <= {cfg_key_high, cfg_key_low};
      end else if (pick_age) begin
        first_bank <= age_bank;
        first_row <= age_row;
        key <= queue_key;
      end else begin
        first_bank <= queue_bank;
        first_row <= queue_row;
        key <= queue_key;
      end
      second_bank <= cfg_bank;
      second_row <= cfg_row;
      cfg_way <= cfg_bank[3];
      src_kind <= queue_src_kind;
      src_addr <= queue_src_addr;
    end else if (state == LOAD) begin
      if (job == JOB_CONFIG_WRITE) begin
        first_bank <= {!cfg_way, key_index[!cfg_way][10:8]};
        first_row <= key_index[!cfg_way][7:0];
      end else if (job == JOB_LEARN) begin
        first_bank <= {1'b0, key_index[0][10:8]};
        first_row <= key_index[0][7:0];
        second_bank <= {1'b1, key_index[1][10:8]};
        second_row <= key_index[1][7:0];
        ep_row <= endpoint_row(src_addr);
      end
    end
  end

  // rows as read
  logic [ROW_BITS-1:0] first_image;
  logic [ROW_BITS-1:0] second_image;

  always_ff @(posedge clk) begin
    if (wr_rdata_valid && state == FIRST_WAIT)
      first_image <= wr_rdata;
    if (wr_rdata_valid && state == SECOND_WAIT)
      second_image <= wr_rdata;
  end

  assign cfg_rdata = first_image;

  // endpoint lookup, sent with the way 0 read
  logic                     ep_answered;
  logic [EP_FIELD_BITS-1:0] ep_field [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ep_valid <= 1'b0;
      ep_answered <= 1'b0;
    end else if (state == LOAD && job == JOB_LEARN && !dropped) begin
      ep_valid <= 1'b1;
      ep_answered <= 1'b0;
    end else if (ep_valid && ep_done) begin
      ep_valid <= 1'b0;
      ep_answered <= 1'b1;
    end
  end

  // the fields load while the lookup waits, so that their enable does not depend on its answer, and the
  // last load is the answer
  always_ff @(posedge clk) begin
    if (ep_valid)
      for (int b = 0; b < 4; b++)
        ep_field[b] <= ep_rdata[ROW_BITS*b + EP_ADDR_LSB +: EP_FIELD_BITS];
  end

  // compares, registered
  logic       first_holds_key;
  logic       second_holds_key;
  logic       first_same_source;
  logic       second_same_source;
  logic [3:0] ep_match;

  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      first_holds_key <= first_image[MAC_VALID] && (first_image[MAC_KEY_HI_LSB +: KEY_HI_BITS] == key[KEY_BITS-1:11]);
      second_holds_key <= second_image[MAC_VALID] && (second_image[MAC_KEY_HI_LSB +: KEY_HI_BITS] == key[KEY_BITS-1:11]);
      first_same_source <= (first_image[MAC_SRC_KIND] == src_kind) &&
                           (first_image[MAC_SRC_ADDR_LSB +: ADDR_BITS] == src_addr);
      second_same_source <= (second_image[MAC_SRC_KIND] == src_kind) &&
                            (second_image[MAC_SRC_ADDR_LSB +: ADDR_BITS] == src_addr);
      for (int b = 0; b < 4; b++)
        ep_match[b] <= ep_field[b][EP_FIELD_BITS-1] &&
                       (ep_field[b][EP_FIELD_BITS-2] == src_kind) &&
                       (ep_field[b][ADDR_BITS-1:0] == src_addr);
    end
  end

  // decision, registered, then the new row is built from it
  typedef enum logic [1:0] {
    IMAGE_LEARNED,
    IMAGE_FRESH,
    IMAGE_OLDER,
    IMAGE_CLEAR
  } image_t;

  logic                  write_needed;
  logic                  write_second;
  image_t                image;
  logic                  learned;
  logic                  moved;
  logic                  aged_out;
  logic                  no_endpoint;
  logic                  table_full;
  logic                  refused;
  logic                  existing_second;
  logic                  existing_static;
  logic                  existing_same_source;
  logic [1:0]            existing_age;

  always_comb begin
    existing_second = !first_holds_key;
    existing_static = existing_second ? second_image[MAC_STATIC] : first_image[MAC_STATIC];
    existing_same_source = existing_second ? second_same_source : first_same_source;
    existing_age = existing_second ? second_image[MAC_AGE_LSB +: 2] : first_image[MAC_AGE_LSB +: 2];
  end

  always_comb begin
    write_needed = 1'b0;
    write_second = 1'b0;
    image = IMAGE_FRESH;
    learned = 1'b0;
    moved = 1'b0;
    aged_out = 1'b0;
    no_endpoint = 1'b0;
    table_full = 1'b0;
    refused = 1'b0;
    case (job)
      JOB_CONFIG_WRITE: begin
        write_second = 1'b1;
        if (first_holds_key)
          refused = 1'b1;
        else
          write_needed = 1'b1;
      end
      JOB_AGE: begin
        if (first_image[MAC_VALID] && !first_image[MAC_STATIC]) begin
          write_needed = 1'b1;
          if (first_image[MAC_AGE_LSB +: 2] == 2'd3) begin
            image = IMAGE_CLEAR;
            aged_out = 1'b1;
          end else begin
            image = IMAGE_OLDER;
          end
        end
      end
      JOB_REFRESH: begin
        if (first_holds_key && first_same_source && !first_image[MAC_STATIC] &&
            first_image[MAC_AGE_LSB +: 2] != 2'd0)
          write_needed = 1'b1;
      end
      JOB_LEARN: begin
        if (ep_match == 4'd0) begin
          no_endpoint = 1'b1;
        end else if (first_holds_key || second_holds_key) begin
          write_second = existing_second;
          if (existing_static) begin
            write_needed = 1'b0;
          end else if (!existing_same_source) begin
            write_needed = 1'b1;
            moved = 1'b1;
            image = IMAGE_LEARNED;
          end else if (existing_age != 2'd0) begin
            write_needed = 1'b1;
          end
        end else if (!first_image[MAC_VALID]) begin
          write_needed = 1'b1;
          learned = 1'b1;
          image = IMAGE_LEARNED;
        end else if (!second_image[MAC_VALID]) begin
          write_needed = 1'b1;
          write_second = 1'b1;
          learned = 1'b1;
          image = IMAGE_LEARNED;
        end else begin
          table_full = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  logic                write_second_q;
  image_t              image_q;
  logic [1:0]          ep_bank;
  logic [ROW_BITS-1:0] base_image;
  logic [ROW_BITS-1:0] write_image;

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      write_second_q <= write_second;
      image_q <= image;
      ep_bank <= 2'd0;
      for (int b = 3; b >= 0; b--)
        if (ep_match[b])
          ep_bank <= 2'(b);
    end
  end

  always_comb begin
    base_image = write_second_q ? second_image : first_image;
    write_image = base_image;
    case (image_q)
      IMAGE_LEARNED:
        write_image = {1'b1, 1'b0, 2'd0, key[KEY_BITS-1:11], ep_bank, ep_row, src_kind, src_addr, 4'd0};
      IMAGE_FRESH:
        write_image[MAC_AGE_LSB +: 2] = 2'd0;
      IMAGE_OLDER:
        write_image[MAC_AGE_LSB +: 2] = base_image[MAC_AGE_LSB +: 2] + 2'd1;
      default:
        write_image = '0;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      follow <= 1'b1;
      job <= JOB_CONFIG_READ;
      cfg_refused <= 1'b0;
      last_age <= 1'b0;
      wr_valid <= 1'b0;
      wr_write <= 1'b0;
      count_learned <= 1'b0;
      count_moved <= 1'b0;
      count_aged_out <= 1'b0;
      count_no_endpoint <= 1'b0;
      count_table_full <= 1'b0;
    end else begin
      count_learned <= 1'b0;
      count_moved <= 1'b0;
      count_aged_out <= 1'b0;
      count_no_endpoint <= 1'b0;
      count_table_full <= 1'b0;
      case (state)
        IDLE: begin
          follow <= !(take_cfg || take_age || take_queue);
          if (take_cfg) begin
            job <= cfg_write ? JOB_CONFIG_WRITE : JOB_CONFIG_READ;
            cfg_refused <= 1'b0;
            if (cfg_check) begin
              state <= LOAD;
            end else begin
              state <= cfg_write ? WRITE_REQUEST : FIRST_REQUEST;
              wr_valid <= 1'b1;
              wr_write <= cfg_write;
            end
          end else if (take_age) begin
            job <= JOB_AGE;
            state <= FIRST_REQUEST;
            last_age <= 1'b1;
            wr_valid <= 1'b1;
            wr_write <= 1'b0;
          end else if (take_queue) begin
            last_age <= 1'b0;
            job <= (queue_event == EVENT_REFRESH) ? JOB_REFRESH : JOB_LEARN;
            state <= LOAD;
          end
        end
        LOAD:
          if (dropped) begin
            state <= FINISH;
          end else begin
            state <= FIRST_REQUEST;
            wr_valid <= 1'b1;
            wr_write <= 1'b0;
          end
        FIRST_REQUEST:
          if (wr_grant) begin
            state <= FIRST_WAIT;
            wr_valid <= 1'b0;
          end
        FIRST_WAIT:
          if (wr_rdata_valid) begin
            if (job == JOB_CONFIG_READ) begin
              state <= FINISH;
            end else if (job == JOB_LEARN) begin
              state <= SECOND_REQUEST;
              wr_valid <= 1'b1;
            end else begin
              state <= COMPARE;
            end
          end
        SECOND_REQUEST:
          if (wr_grant) begin
            state <= SECOND_WAIT;
            wr_valid <= 1'b0;
          end
        SECOND_WAIT:
          if (wr_rdata_valid)
            state <= COMPARE;
        COMPARE:
          if (job != JOB_LEARN || ep_answered)
            state <= DECIDE;
        DECIDE: begin
          cfg_refused <= refused;
          count_learned <= learned;
          count_moved <= moved;
          count_aged_out <= aged_out;
          count_no_endpoint <= no_endpoint;
          count_table_full <= table_full;
          state <= write_needed ? BUILD : FINISH;
        end
        BUILD: begin
          state <= WRITE_REQUEST;
          wr_valid <= 1'b1;
          wr_write <= 1'b1;
        end
        WRITE_REQUEST:
          if (wr_grant) begin
            state <= FINISH;
            wr_valid <= 1'b0;
            wr_write <= 1'b0;
          end
        FINISH: begin
          state <= IDLE;
          follow <= 1'b1;
        end
        default: begin
          state <= IDLE;
          follow <= 1'b1;
        end
      endcase
    end
  end

  // bank access fields
  always_ff @(posedge clk) begin
    if (follow) begin
      wr_bank <= cfg_valid ? cfg_bank : age_bank;
      wr_row <= cfg_valid ? cfg_row : age_row;
      wr_data <= cfg_wdata;
    end else begin
      case (state)
        LOAD: begin
          if (job == JOB_CONFIG_WRITE) begin
            wr_bank <= {!cfg_way, key_index[!cfg_way][10:8]};
            wr_row <= key_index[!cfg_way][7:0];
          end else if (job == JOB_LEARN) begin
            wr_bank <= {1'b0, key_index[0][10:8]};
            wr_row <= key_index[0][7:0];
          end else begin
            wr_bank <= first_bank;
            wr_row <= first_row;
          end
        end
        FIRST_WAIT: begin
          wr_bank <= second_bank;
          wr_row <= second_row;
        end
        BUILD: begin
          wr_bank <= write_second_q ? second_bank : first_bank;
          wr_row <= write_second_q ? second_row : first_row;
          if (job != JOB_CONFIG_WRITE)
            wr_data <= write_image;
        end
        default: begin
        end
      endcase
    end
  end

  // done pulses, one cycle after the last access so a source never sees its own job twice
  assign cfg_done = (state == FINISH) && (job == JOB_CONFIG_READ || job == JOB_CONFIG_WRITE);
  assign age_done = (state == FINISH) && (job == JOB_AGE);

endmodule
