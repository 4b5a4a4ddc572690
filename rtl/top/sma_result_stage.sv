// Result port and grand total

module sma_result_stage
  import sma_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    go,
  input  logic [LANE_COUNT-1:0]   go_mask,
  input  logic                    gather_valid,
  input  logic [GATHER_BITS-1:0]  gather_data,
  output logic                    gather_ready,
  output logic                    res_valid,
  output logic [RESULT_BITS-1:0]  res_data,
  input  logic                    res_ready,
  output logic                    done
);

  localparam int BEAT_BITS = 2 + KEY_BITS + RECORD_BITS;
  localparam int TOTAL_BITS = TOTAL_COUNT_BITS + 2 * TOTAL_SUM_BITS + 3 * TOTAL_SQUARE_BITS;
  localparam int MARKED_BITS = BEAT_BITS + 1;

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_GROUPS,
    RESULT_TOTAL_FIRST,
    RESULT_TOTAL_LAST,
    RESULT_FLUSH
  } result_state_t;

  result_state_t                  state_q;
  logic                           final_beat;
  logic [LANE_BITS-1:0]           lane;
  logic [TAG_BITS-1:0]            tag;
  logic [SET_BITS-1:0]            set;
  logic [RECORD_BITS-1:0]         record;
  logic [KEY_BITS-1:0]            key;
  logic [COUNT_BITS-1:0]          count;
  logic [SUM_BITS-1:0]            sum_x;
  logic [SUM_BITS-1:0]            sum_y;
  logic [SQUARE_BITS-1:0]         sum_xx;
  logic [SQUARE_BITS-1:0]         sum_yy;
  logic [SQUARE_BITS-1:0]         sum_xy;
  logic [TOTAL_COUNT_BITS-1:0]    total_count_q;
  logic [TOTAL_SUM_BITS-1:0]      total_x_q;
  logic [TOTAL_SUM_BITS-1:0]      total_y_q;
  logic [TOTAL_SQUARE_BITS-1:0]   total_xx_q;
  logic [TOTAL_SQUARE_BITS-1:0]   total_yy_q;
  logic [TOTAL_SQUARE_BITS-1:0]   total_xy_q;
  logic [TOTAL_BITS-1:0]          total_sum;
  logic [BEAT_BITS-1:0]           group_beat;
  logic [BEAT_BITS-1:0]           total_first_beat;
  logic [BEAT_BITS-1:0]           total_last_beat;
  logic                           beat_valid;
  logic [BEAT_BITS-1:0]           beat;
  logic                           accept_ready;
  logic                           take_group;
  logic                           first_q;
  logic                           beat_enters;
  logic                           out_valid;
  logic [MARKED_BITS-1:0]         out_beat;

  // Split the gathered group
  assign {final_beat, lane, tag, set, record} = gather_data;
  assign {count, sum_x, sum_y, sum_xx, sum_yy, sum_xy} = record;

  // Rebuild the key
  assign key = key_unhash({tag, set, lane});

  // Format the beats
  assign group_beat = {KIND_GROUP, key, record};
  assign total_first_beat = {KIND_TOTAL_FIRST, total_count_q, total_x_q, total_y_q, total_xx_q,
                             {(BEAT_BITS - 2 - TOTAL_COUNT_BITS - 2 * TOTAL_SUM_BITS - TOTAL_SQUARE_BITS){1'b0}}};
  assign total_last_beat = {KIND_TOTAL_LAST, total_yy_q, total_xy_q,
                            {(BEAT_BITS - 2 - 2 * TOTAL_SQUARE_BITS){1'b0}}};

  always_comb begin
    case (state_q)
      RESULT_GROUPS: begin
        beat_valid = gather_valid;
        beat = group_beat;
      end
      RESULT_TOTAL_FIRST: begin
        beat_valid = 1'b1;
        beat = total_first_beat;
      end
      RESULT_TOTAL_LAST: begin
        beat_valid = 1'b1;
        beat = total_last_beat;
      end
      default: begin
        beat_valid = 1'b0;
        beat = group_beat;
      end
    endcase
  end

  assign gather_ready = (state_q == RESULT_GROUPS) && accept_ready;
  assign take_group = gather_valid && gather_ready;

  // Add every group into the grand total
  assign total_sum = {total_count_q + TOTAL_COUNT_BITS'(count),
                      total_x_q + TOTAL_SUM_BITS'(signed'(sum_x)),
                      total_y_q + TOTAL_SUM_BITS'(signed'(sum_y)),
                      total_xx_q + TOTAL_SQUARE_BITS'(signed'(sum_xx)),
                      total_yy_q + TOTAL_SQUARE_BITS'(signed'(sum_yy)),
                      total_xy_q + TOTAL_SQUARE_BITS'(signed'(sum_xy))};

  sma_hold #(
    .WIDTH(TOTAL_BITS)
  ) u_total (
    .clk(clk),
    .test_mode(test_mode),
    .enable(go || take_group),
    .data_in(go ? '0 : total_sum),
    .data_out({total_count_q, total_x_q, total_y_q, total_xx_q, total_yy_q, total_xy_q})
  );

  // Mark the first beat of each drain
  assign beat_enters = beat_valid && accept_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else if (go) begin
      first_q <= 1'b1;
    end else if (beat_enters) begin
      first_q <= 1'b0;
    end
  end

  // Sequence groups and the two total beats, then wait until the port has taken them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RESULT_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        RESULT_IDLE: begin
          if (go && (|go_mask)) begin
            state_q <= RESULT_GROUPS;
          end else if (go) begin
            state_q <= RESULT_TOTAL_FIRST;
          end
        end
        RESULT_GROUPS: begin
          if (take_group && final_beat) begin
            state_q <= RESULT_TOTAL_FIRST;
          end
        end
        RESULT_TOTAL_FIRST: begin
          if (accept_ready) begin
            state_q <= RESULT_TOTAL_LAST;
          end
        end
        RESULT_TOTAL_LAST: begin
          if (accept_ready) begin
            state_q <= RESULT_FLUSH;
          end
        end
        RESULT_FLUSH: begin
          if (!out_valid) begin
            state_q <= RESULT_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state_q <= RESULT_IDLE;
        end
      endcase
    end
  end

  // Register the stage's ready toward the gather chain in a skid buffer, so that res_ready stops
  // there. Its path into the gather chain missed setup at the top.
  sma_skid #(
    .WIDTH(MARKED_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(beat_valid),
    .in_data({first_q, beat}),
    .in_ready(accept_ready),
    .out_valid(out_valid),
    .out_data(out_beat),
    .out_ready(res_ready)
  );

  assign res_valid = out_valid;
  assign res_data = {{(RESULT_BITS - MARKED_BITS){1'b0}}, out_beat};

endmodule
