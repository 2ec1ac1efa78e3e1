module lofa_map
  import lofa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  output logic                                init_done,

  // lane lookups
  input  logic [LANES_PER_SLICE-1:0]          lookup_valid,
  input  logic [LANES_PER_SLICE-1:0]          lookup_table,
  input  logic [LANES_PER_SLICE*SID_BITS-1:0] lookup_key,
  output logic [LANES_PER_SLICE-1:0]          lookup_grant,
  output logic [LANES_PER_SLICE-1:0]          result_valid,
  output logic                                result_hit,
  output logic [SID_BITS-1:0]                 result_value,
  output logic [EP_ID_BITS-1:0]               result_flood,

  // configuration access, one command outstanding
  input  logic                                command_valid,
  input  logic                                command_read,
  input  logic [1:0]                          command_target,
  input  logic [9:0]                          command_index,
  input  logic [MAP_DATA_BITS-1:0]            command_data,
  output logic                                command_start,
  output logic                                command_done,
  output logic [MAP_DATA_BITS-1:0]            command_read_data
);

  localparam int SLOTS = 16;
  localparam int WAYS = 4;
  localparam int ROWS = 256;

  // slots 0 and 8 serve configuration, the other fourteen go to the lanes in turn
  localparam logic [SLOTS-1:0] CONFIG_SLOTS = 16'h0101;

  function automatic logic [SLOTS-1:0] lane_slots(input int lane);
    int turn;
    turn = 0;
    lane_slots = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!CONFIG_SLOTS[slot]) begin
        if (turn % LANES_PER_SLICE == lane)
          lane_slots[slot] = 1'b1;
        turn++;
      end
    end
  endfunction

  // schedule, slot owners decoded a cycle ahead
  logic [3:0]                 phase;
  logic [3:0]                 next_phase;
  logic                       slot_config;
  logic [LANES_PER_SLICE-1:0] slot_lane;

  assign next_phase = phase + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      slot_config <= CONFIG_SLOTS[0];
    end else begin
      phase <= next_phase;
      slot_config <= CONFIG_SLOTS[next_phase];
    end
  end

  for (genvar l = 0; l < LANES_PER_SLICE; l++) begin : g_slot
    localparam logic [SLOTS-1:0] OWNED = lane_slots(l);

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_lane[l] <= OWNED[0];
      else
        slot_lane[l] <= OWNED[next_phase];
    end
  end

  // clear after reset
  logic       clearing;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      init_done <= 1'b0;
    end else begin
      if (clearing)
        clear_row <= clear_row + 8'd1;
      if (clearing && clear_row == 8'(ROWS - 1))
        clearing <= 1'b0;
      init_done <= !clearing;
    end
  end

  // configuration command
  logic command_pending;
  logic command_is_map;
  logic command_table;

  assign command_is_map = command_target == SLICE_VNI_MAP || command_target == SLICE_ISID_MAP;
  assign command_table = command_target == SLICE_ISID_MAP;
  assign command_start = slot_config && command_pending && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      command_pending <= 1'b0;
    else if (command_valid)
      command_pending <= 1'b1;
    else if (command_start)
      command_pending <= 1'b0;
  end

  // lane in its slot
  logic                lookup_start;
  logic                selected_table;
  logic [SID_BITS-1:0] selected_key;

  assign lookup_grant = slot_lane & lookup_valid & {LANES_PER_SLICE{!clearing}};
  assign lookup_start = |lookup_grant;

  always_comb begin
    selected_table = 1'b0;
    selected_key = '0;
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      selected_table = selected_table | (slot_lane[l] & lookup_table[l]);
      selected_key = selected_key | ({SID_BITS{slot_lane[l]}} & lookup_key[l * SID_BITS +: SID_BITS]);
    end
  end

  // sram command, ways of the VNI map in the low half
  logic [2*WAYS-1:0]        sram_enable;
  logic                     sram_write;
  logic [7:0]               sram_address;
  logic [MAP_DATA_BITS-1:0] sram_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else if (clearing) begin
      sram_enable <= '1;
      sram_write <= 1'b1;
    end else if (command_start && command_is_map) begin
      sram_enable <= (2*WAYS)'(1) << {command_table, command_index[9:8]};
      sram_write <= !command_read;
    end else begin
      sram_enable <= {{WAYS{lookup_start && selected_table}}, {WAYS{lookup_start && !selected_table}}};
      sram_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)
      sram_address <= clear_row;
    else if (command_start)
      sram_address <= command_index[7:0];
    else
      sram_address <= map_row(selected_key);
  end

  // the command data register holds still until the answer, so it drives the sram directly
  assign sram_write_data = init_done ? command_data : '0;

  // map sram
  logic [WAYS*MAP_DATA_BITS-1:0] vni_read_data;
  logic [WAYS*MAP_DATA_BITS-1:0] isid_read_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    lofa_sram_256x64 u_vni (
      .clk        (clk),
      .enable     (sram_enable[w]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (vni_read_data[w * MAP_DATA_BITS +: MAP_DATA_BITS])
    );

    lofa_sram_256x64 u_isid (
      .clk        (clk),
      .enable     (sram_enable[WAYS + w]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (isid_read_data[w * MAP_DATA_BITS +: MAP_DATA_BITS])
    );
  end

  // access pipeline
  logic [LANES_PER_SLICE-1:0] stage1_lookup;
  logic [LANES_PER_SLICE-1:0] stage2_lookup;
  logic [LANES_PER_SLICE-1:0] stage3_lookup;
  logic                       stage1_command;
  logic                       stage2_command;
  logic                       stage3_command;
  logic                       stage1_read;
  logic [WAYS-1:0]            stage2_pick;
  logic [WAYS-1:0]            stage3_pick;
  logic                       stage1_table;
  logic [WAYS-1:0]            stage2_table;
  logic [WAYS-1:0]            stage2_compare_table;
  logic [1:0]                 stage1_way;
  logic [SID_BITS-1:0]        stage1_key;
  logic [SID_BITS-1:0]        stage2_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_lookup <= '0;
      stage2_lookup <= '0;
      stage3_lookup <= '0;
      stage1_command <= 1'b0;
      stage2_command <= 1'b0;
      stage3_command <= 1'b0;
      stage1_read <= 1'b0;
      stage2_pick <= '0;
      stage3_pick <= '0;
    end else begin
      stage1_lookup <= lookup_grant;
      stage2_lookup <= stage1_lookup;
      stage3_lookup <= stage2_lookup;
      stage1_command <= command_start;
      stage2_command <= stage1_command;
      stage3_command <= stage2_command;
      stage1_read <= command_start && command_is_map && command_read;
      for (int w = 0; w < WAYS; w++)
        stage2_pick[w] <= stage1_read && stage1_way == 2'(w);
      stage3_pick <= stage2_pick;
    end
  end

  // the table select is copied per way, and once more for the compare, to keep its load small
  always_ff @(posedge clk) begin
    stage1_table <= command_start ? command_table : selected_table;
    stage2_table <= {WAYS{stage1_table}};
    stage2_compare_table <= {WAYS{stage1_table}};
    stage1_way <= command_index[9:8];
    stage1_key <= selected_key;
    stage2_key <= stage1_key;
  end

  // way compare straight off the sram, entries registered beside it
  logic [WAYS*MAP_DATA_BITS-1:0] way_data;
  logic [WAYS-1:0]               way_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    logic [MAP_DATA_BITS-1:0] vni_entry;
    logic [MAP_DATA_BITS-1:0] isid_entry;
    logic                     entry_valid;
    logic [SID_BITS-1:0]      entry_key;

    assign vni_entry = vni_read_data[w * MAP_DATA_BITS +: MAP_DATA_BITS];
    assign isid_entry = isid_read_data[w * MAP_DATA_BITS +: MAP_DATA_BITS];
    assign entry_valid = stage2_compare_table[w] ? isid_entry[MAP_VALID] : vni_entry[MAP_VALID];
    assign entry_key = stage2_compare_table[w] ? isid_entry[MAP_KEY_LSB +: SID_BITS] : vni_entry[MAP_KEY_LSB +: SID_BITS];

    always_ff @(posedge clk) begin
      way_data[w * MAP_DATA_BITS +: MAP_DATA_BITS] <= stage2_table[w] ? isid_entry : vni_entry;
      way_match[w] <= entry_valid && entry_key == stage2_key;
    end
  end

  // matching way
  logic [SID_BITS-1:0]   match_value;
  logic [EP_ID_BITS-1:0] match_flood;

  always_comb begin
    match_value = '0;
    match_flood = '0;
    for (int w = 0; w < WAYS; w++) begin
      match_value = match_value | ({SID_BITS{way_match[w]}} & way_data[w * MAP_DATA_BITS + MAP_VALUE_LSB +: SID_BITS]);
      match_flood = match_flood | ({EP_ID_BITS{way_match[w]}} & way_data[w * MAP_DATA_BITS + MAP_FLOOD_LSB +: EP_ID_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= '0;
    else
      result_valid <= stage3_lookup;
  end

  always_ff @(posedge clk) begin
    if (|stage3_lookup) begin
      result_hit <= |way_match;
      result_value <= match_value;
      result_flood <= match_flood;
    end
  end

  // command answer
  assign command_done = stage3_command;

  always_comb begin
    command_read_data = '0;
    for (int w = 0; w < WAYS; w++)
      command_read_data = command_read_data | ({MAP_DATA_BITS{stage3_pick[w]}} & way_data[w * MAP_DATA_BITS +: MAP_DATA_BITS]);
  end

endmodule
