module bsu_table_port #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req_valid,
  output logic                req_pop,
  input  logic [46:0]         req_data,

  output logic                rsp_push,
  input  logic                rsp_space,
  output logic [32:0]         rsp_data,

  output logic                reg_write,
  output logic                reg_read,
  output logic [5:0]          reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic [31:0]         reg_rdata,

  input  logic                mbist_req,
  output logic                table_idle,

  output logic [LANES-1:0]    table_start,
  output logic                table_bank,
  output logic                table_trim,
  output logic                table_half,
  output logic                table_write,
  output logic [7:0]          table_addr,
  output logic [31:0]         table_wdata,
  input  logic [LANES-1:0]    table_done,
  input  logic [32*LANES-1:0] table_rdata
);

  localparam int LANE_BITS = LANES > 2 ? 2 : 1;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  // address decode
  logic        is_register;
  logic        is_position;
  logic        is_trim;
  logic [1:0]  group;
  logic [7:0]  element;
  logic [LANE_BITS-1:0] target_lane;

  assign is_register = request_addr[15:8] == 8'h01;
  assign is_position = request_addr[15:12] == 4'h4;
  assign is_trim = request_addr[15:13] == 3'b100;
  assign group = is_trim ? request_addr[12:11] : request_addr[11:10];
  assign element = is_trim ? request_addr[10:3] : request_addr[9:2];

  assign req_pop = state == IDLE && req_valid;
  assign rsp_push = state == RESPOND && rsp_space;
  assign table_idle = state == IDLE || state == RESPOND;

  assign reg_write = state == DECODE && is_register && request_write;
  assign reg_read = state == DECODE && is_register && !request_write;
  assign reg_addr = request_addr[7:2];
  assign reg_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (req_pop) begin
      request_write <= req_data[46];
      request_addr <= {req_data[45:32], 2'b00};
      request_wdata <= req_data[31:0];
    end
  end

  // The write data has no reset: the lane takes it only with table_start, which is reset and set
  // in the same cycle as this register is loaded.
  always_ff @(posedge clk) begin
    if (state == DECODE && !is_register && (is_position || is_trim) && !mbist_req) begin
      table_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      rsp_data <= '0;
      table_start <= '0;
      target_lane <= '0;
      table_bank <= 1'b0;
      table_trim <= 1'b0;
      table_half <= 1'b0;
      table_write <= 1'b0;
      table_addr <= '0;
    end else begin
      table_start <= '0;

      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (is_register) begin
            rsp_data <= {1'b0, request_write ? 32'h0 : reg_rdata};
            state <= RESPOND;
          end else if ((is_position || is_trim) && !mbist_req) begin
            // host groups of 256 elements map onto lanes, and onto banks when a lane has two
            if (LANES == 4) begin
              target_lane <= LANE_BITS'(group);
              table_bank <= 1'b0;
              table_start <= LANES'(1) << group;
            end else begin
              target_lane <= LANE_BITS'(group[1]);
              table_bank <= group[0];
              table_start <= LANES'(1) << group[1];
            end
            table_trim <= is_trim;
            table_half <= request_addr[2];
            table_write <= request_write;
            table_addr <= element;
            state <= WAIT;
          end else begin
            rsp_data <= {1'b1, 32'h0};
            state <= RESPOND;
          end
        end

        WAIT: begin
          if (table_done[target_lane]) begin
            rsp_data <= {1'b0, table_write ? 32'h0 : table_rdata[32*target_lane +: 32]};
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (rsp_space) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
