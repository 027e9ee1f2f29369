module fh_sorter_side
  import fh_pkg::*;
#(
  parameter logic SIDE = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      turn,

  // units of the four lane engines
  input  logic [3:0]                unit_request,
  input  logic [3:0]                unit_payload,
  input  logic [3:0]                unit_pair,
  input  logic [3:0]                unit_last,
  input  logic [3:0][PAGE_BITS-1:0] unit_page,
  input  logic [3:0]                unit_word,
  input  logic [3:0]                unit_header,
  input  logic [3:0]                unit_mark,
  input  logic [3:0][3:0]           unit_flags,
  input  logic [3:0][10:0]          unit_length,
  input  logic [3:0][31:0]          unit_seq,
  input  logic [3:0][31:0]          unit_arrival,
  input  logic [3:0][7:0]           unit_index,
  input  logic [3:0][7:0]           unit_count,
  input  logic [3:0]                unit_poison,
  input  logic [3:0]                payload_poison,
  output logic [3:0]                unit_grant,
  output logic [3:0]                unit_consumed,
  output logic [3:0]                read_returned,

  // symbol being released, common to every lane engine
  input  logic [31:0]               symbol_time,
  input  logic [31:0]               deadline,
  input  logic [31:0]               release_cycle,

  // store read request
  output logic                      rd_valid,
  output logic [PAGE_BITS-1:0]      rd_page,
  output logic                      rd_word,
  output logic [3:0]                rd_tag,
  input  logic                      rd_data_valid,
  input  logic [STORE_WORD-1:0]     rd_data,
  input  logic [3:0]                rd_data_tag,
  input  logic                      rd_double_error,

  // lane buffer
  input  logic [3:0][7:0]           lb_space,
  output logic                      lb_wr_valid,
  output logic [1:0]                lb_wr_lane,
  output logic [LANE_ENTRY-1:0]     lb_wr_data,
  output logic                      lb_wr_poison
);

  // A unit picked in cycle t owns the side's lane buffer writes in cycles
  // t + 7 and t + 8: the store request leaves in t + 1 and its data returns
  // in t + 6. The engine sees its grant in t + 1, which is never this side's
  // turn, so its request holds until then.
  localparam int STAGES = 1 + STORE_RD_LATENCY;

  logic [3:0]             eligible;
  logic [3:0][3:0]        pending;
  logic [3:0]             room_one;
  logic [3:0]             room_two;
  logic [1:0]             last_grant;
  logic [1:0]             grant_lane;
  logic                   grant_any;
  logic                   pick;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0][1:0] stage_lane;
  logic [STAGES-1:0]      stage_payload;
  logic [STAGES-1:0]      stage_pair;
  logic [STAGES-1:0][3:0] stage_tag;

  logic                   arrive;
  logic [1:0]             arrive_lane;
  logic                   arrive_header;
  logic                   arrive_mark;
  logic [3:0]             arrive_flags;
  logic [7:0]             arrive_header_flags;
  logic [10:0]            arrive_size;
  logic [31:0]            arrive_seq;
  logic [31:0]            arrive_arrival;
  logic [255:0]           arrive_entries;
  logic                   second_valid;
  logic [1:0]             second_lane;
  logic [LANE_ENTRY-1:0]  second_data;
  logic                   second_poison;

  // Credits: lb_space counts every entry written up to two cycles before,
  // so an entry leaves pending a cycle after it is written. Room is registered
  // from the cycle before a turn, when no pick can be pending, so it can only
  // be low.
  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    logic [2:0] need;
    logic       present;
    logic       written;
    logic [8:0] room;

    assign need = unit_pair[lane] ? 3'd2 : 3'd1;
    assign written = lb_wr_valid && lb_wr_lane == 2'(lane);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) present <= 1'b0;
      else present <= written;

    assign room = 9'(lb_space[lane]) - 9'(pending[lane]);

    assign eligible[lane] = unit_request[lane] && (unit_pair[lane] ? room_two[lane]
                                                                   : room_one[lane]);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pending[lane] <= '0;
        room_one[lane] <= 1'b0;
        room_two[lane] <= 1'b0;
      end else begin
        pending[lane] <= pending[lane] + (pick && grant_lane == 2'(lane) ? 4'(need) : 4'd0)
                         - 4'(present);
        room_one[lane] <= !room[8] && room != '0;
        room_two[lane] <= !room[8] && room[7:1] != '0;
      end
  end

  // round robin over the lanes on this side's turn
  always_comb begin
    grant_lane = last_grant;
    grant_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'(int'(last_grant) + step);
      if (eligible[candidate]) begin
        grant_lane = candidate;
        grant_any = 1'b1;
      end
    end
  end

  assign pick = turn && grant_any;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_grant <= 2'd3;
      unit_grant <= '0;
    end else begin
      if (pick) last_grant <= grant_lane;
      unit_grant <= '0;
      unit_grant[grant_lane] <= pick;
    end

  // store request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rd_valid <= 1'b0;
    else rd_valid <= pick && unit_payload[grant_lane];

  always_ff @(posedge clk) begin
    rd_page <= unit_page[grant_lane];
    rd_word <= unit_word[grant_lane];
    rd_tag <= {unit_last[grant_lane], SIDE, grant_lane};
  end

  // unit pipeline, aligned with the store read latency
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage_valid <= '0;
    else stage_valid <= {stage_valid[STAGES-2:0], pick};

  always_ff @(posedge clk) begin
    stage_lane <= {stage_lane[STAGES-2:0], grant_lane};
    stage_payload <= {stage_payload[STAGES-2:0], unit_payload[grant_lane]};
    stage_pair <= {stage_pair[STAGES-2:0], unit_pair[grant_lane]};
    stage_tag <= {stage_tag[STAGES-2:0], unit_last[grant_lane], SIDE, grant_lane};
  end

  assign arrive = stage_valid[STAGES-1];
  assign arrive_lane = stage_lane[STAGES-1];

  // big-endian field in little-endian entry bytes
  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // control entry, or the egress header of a fragment or missing mark in
  // two entries
  assign arrive_header = unit_header[arrive_lane];
  assign arrive_mark = unit_mark[arrive_lane];
  assign arrive_flags = unit_flags[arrive_lane];

  assign arrive_size = arrive_header ? unit_length[arrive_lane] : 11'd0;
  assign arrive_seq = arrive_header ? unit_seq[arrive_lane] : 32'd0;
  assign arrive_arrival = arrive_header ? unit_arrival[arrive_lane] : 32'd0;
  assign arrive_header_flags = {3'd0, arrive_flags[3], arrive_header && arrive_flags[2],
                                arrive_mark, arrive_header && arrive_flags[1],
                                arrive_header && arrive_flags[0]};

  assign arrive_entries = !arrive_header && !arrive_mark
    ? {128'd0, 64'd0, release_cycle, 24'd0, LANE_CONTROL}
    : {32'd0, wire_order(deadline), 16'd0, unit_count[arrive_lane], unit_index[arrive_lane],
       wire_order(arrive_arrival), wire_order(arrive_seq), wire_order(symbol_time),
       arrive_size[7:0], 5'd0, arrive_size[10:8], 5'd0, SIDE, arrive_lane,
       arrive_header_flags, 8'hD5, 8'h55, 8'h55, 8'h55};

  always_comb begin
    unit_consumed = '0;
    read_returned = '0;
    unit_consumed[arrive_lane] = arrive && !stage_payload[STAGES-1];
    read_returned[arrive_lane] = arrive && stage_payload[STAGES-1];
  end

  // lane buffer write, first entry on arrival and the second one after it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      lb_wr_valid <= arrive || second_valid;
      second_valid <= arrive && stage_pair[STAGES-1];
    end

  always_ff @(posedge clk) begin
    if (arrive) begin
      lb_wr_lane <= arrive_lane;
      second_lane <= arrive_lane;
      if (stage_payload[STAGES-1]) begin
        lb_wr_data <= rd_data[LANE_ENTRY-1:0];
        lb_wr_poison <= rd_double_error || payload_poison[arrive_lane];
        second_data <= rd_data[STORE_WORD-1:LANE_ENTRY];
        second_poison <= rd_double_error || payload_poison[arrive_lane];
      end else begin
        lb_wr_data <= arrive_entries[LANE_ENTRY-1:0];
        lb_wr_poison <= unit_poison[arrive_lane];
        second_data <= arrive_entries[255:LANE_ENTRY];
        second_poison <= unit_poison[arrive_lane];
      end
    end else if (second_valid) begin
      lb_wr_lane <= second_lane;
      lb_wr_data <= second_data;
      lb_wr_poison <= second_poison;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && arrive && stage_payload[STAGES-1]
        && (!rd_data_valid || rd_data_tag != stage_tag[STAGES-1]))
      $error("fh_sorter: store word for side %0d lane %0d missing or misrouted", SIDE,
             arrive_lane);
`endif

endmodule
