// Drain gather node

module sma_gather_node
  import sma_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 go,
  input  logic [LANE_COUNT-1:0]                go_mask,
  input  logic                                 up_valid,
  input  logic [GATHER_BITS-1:0]               up_data,
  output logic                                 up_ready,
  input  logic [1:0]                           lane_valid,
  input  logic [1:0][LANE_GROUP_BITS-1:0]      lane_group,
  input  logic [1:0]                           lane_last,
  output logic [1:0]                           lane_ready,
  output logic                                 out_valid,
  output logic [GATHER_BITS-1:0]               out_data,
  input  logic                                 out_ready
);

  localparam logic [LANE_BITS-1:0] LANE_A = LANE_BITS'(2 * STATION);
  localparam logic [LANE_BITS-1:0] LANE_B = LANE_BITS'(2 * STATION + 1);

  // The select is registered one-hot and copied once for every SELECT_SPAN data bits, so that a
  // copy drives about 32 multiplexer bits. A single select register drove all of them and began
  // the top's worst setup path. Each copy is kept, because synthesis merges equal registers.
  localparam int DATA_BITS = GATHER_BITS - 1;
  localparam int SELECT_SPAN = 32;
  localparam int SELECT_COPIES = (DATA_BITS + SELECT_SPAN - 1) / SELECT_SPAN;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_UP,
    SOURCE_A,
    SOURCE_B
  } source_t;

  typedef struct packed {
    logic lane_b;
    logic lane_a;
    logic upstream;
  } select_t;

  localparam select_t SELECT_IDLE = '{lane_b: 1'b0, lane_a: 1'b0, upstream: 1'b1};

  source_t                  source_q;
  source_t                  source_next;
  source_t                  source_after_up;
  source_t                  source_after_a;
  logic                     upstream_groups;
  logic                     has_a_q;
  logic                     has_b_q;
  logic                     has_a_next;
  logic                     has_b_next;
  select_t                  data_select_next;
  select_t                  last_select_next;
  select_t                  last_select_q;
  logic [DATA_BITS-1:0]     lane_a_data;
  logic [DATA_BITS-1:0]     lane_b_data;
  logic                     skid_ready;
  logic                     in_valid;
  logic [GATHER_BITS-1:0]   in_data;
  logic                     in_last;
  logic                     take;

  // Find which sources hold groups in this drain
  always_comb begin
    upstream_groups = 1'b0;
    for (int l = 0; l < 2 * STATION; l++) begin
      upstream_groups = upstream_groups || go_mask[l];
    end
  end

  always_comb begin
    if (has_a_q) begin
      source_after_up = SOURCE_A;
    end else if (has_b_q) begin
      source_after_up = SOURCE_B;
    end else begin
      source_after_up = SOURCE_NONE;
    end
  end

  always_comb begin
    if (has_b_q) begin
      source_after_a = SOURCE_B;
    end else begin
      source_after_a = SOURCE_NONE;
    end
  end

  // Follow the current source's handshake
  always_comb begin
    case (source_q)
      SOURCE_UP: begin
        in_valid = up_valid;
        in_last = up_data[GATHER_BITS-1];
      end
      SOURCE_A: begin
        in_valid = lane_valid[0];
        in_last = lane_last[0];
      end
      SOURCE_B: begin
        in_valid = lane_valid[1];
        in_last = lane_last[1];
      end
      default: begin
        in_valid = 1'b0;
        in_last = 1'b0;
      end
    endcase
  end

  assign take = in_valid && skid_ready;
  assign up_ready = (source_q == SOURCE_UP) && skid_ready;
  assign lane_ready[0] = (source_q == SOURCE_A) && skid_ready;
  assign lane_ready[1] = (source_q == SOURCE_B) && skid_ready;

  // Hand over after each source's last beat
  always_comb begin
    source_next = source_q;
    has_a_next = has_a_q;
    has_b_next = has_b_q;
    if (go) begin
      has_a_next = go_mask[2*STATION];
      has_b_next = go_mask[2*STATION+1];
      if (upstream_groups) begin
        source_next = SOURCE_UP;
      end else if (go_mask[2*STATION]) begin
        source_next = SOURCE_A;
      end else if (go_mask[2*STATION+1]) begin
        source_next = SOURCE_B;
      end else begin
        source_next = SOURCE_NONE;
      end
    end else if (take && in_last) begin
      case (source_q)
        SOURCE_UP: source_next = source_after_up;
        SOURCE_A: source_next = source_after_a;
        default: source_next = SOURCE_NONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= SOURCE_NONE;
      has_a_q <= 1'b0;
      has_b_q <= 1'b0;
    end else begin
      source_q <= source_next;
      has_a_q <= has_a_next;
      has_b_q <= has_b_next;
    end
  end

  // Decode the next select
  // An idle node passes upstream data, which the skid entries load only while test_mode runs
  // their clocks. The last flag passes only from the node's final source of the drain.
  assign data_select_next.upstream = (source_next == SOURCE_UP) || (source_next == SOURCE_NONE);
  assign data_select_next.lane_a = (source_next == SOURCE_A);
  assign data_select_next.lane_b = (source_next == SOURCE_B);

  assign last_select_next.upstream = (source_next == SOURCE_NONE)
                                  || ((source_next == SOURCE_UP) && !has_a_next && !has_b_next);
  assign last_select_next.lane_a = (source_next == SOURCE_A) && !has_b_next;
  assign last_select_next.lane_b = (source_next == SOURCE_B);

  // Select the last flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_select_q <= SELECT_IDLE;
    end else begin
      last_select_q <= last_select_next;
    end
  end

  assign in_data[GATHER_BITS-1] = (last_select_q.upstream && up_data[GATHER_BITS-1])
                               || (last_select_q.lane_a && lane_last[0])
                               || (last_select_q.lane_b && lane_last[1]);

  // Select the data, each span from its own copy
  assign lane_a_data = {LANE_A, lane_group[0]};
  assign lane_b_data = {LANE_B, lane_group[1]};

  for (genvar c = 0; c < SELECT_COPIES; c++) begin : gen_select
    localparam int LOW = c * SELECT_SPAN;
    localparam int WIDTH = (DATA_BITS - LOW < SELECT_SPAN) ? DATA_BITS - LOW : SELECT_SPAN;

    select_t select_n_q;
    select_t select;

    // Store the copy inverted, because the kit's flip-flops have only an inverting output. One
    // synthesis of the top had about 2,500 more inverters with the copies stored true.
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_n_q <= ~SELECT_IDLE;
      end else begin
        select_n_q <= ~data_select_next;
      end
    end

    assign select = ~select_n_q;
    assign in_data[LOW +: WIDTH] = ({WIDTH{select.upstream}} & up_data[LOW +: WIDTH])
                                 | ({WIDTH{select.lane_a}} & lane_a_data[LOW +: WIDTH])
                                 | ({WIDTH{select.lane_b}} & lane_b_data[LOW +: WIDTH]);
  end

  sma_skid #(
    .WIDTH(GATHER_BITS)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(take),
    .in_data(in_data),
    .in_ready(skid_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready)
  );

endmodule
