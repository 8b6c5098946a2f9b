// Smoke-test stand-in for the solver tile: takes a block of load words, waits, and
// returns each pixel's flow plus one in u and v
module ofe_tile #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         ld_valid,
  input  logic         ld_first,
  input  logic [127:0] ld_coef,
  input  logic [31:0]  ld_flow,
  input  logic [3:0]   cfg_sweeps,
  input  logic [7:0]   cfg_omega,
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [127:0] ul_data,
  output logic         tile_idle
);

  localparam int SOLVE_CYCLES = 40 * LANES;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SOLVE,
    WAIT,
    UNLOAD
  } state_t;

  state_t      state;
  logic [31:0] flow [1024];
  logic [10:0] count;
  logic        ld_valid_q;
  logic        ld_first_q;
  logic [31:0] ld_flow_q;
  logic        ul_ready_q;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    ld_valid_q <= ld_valid & rst_n;
    ld_first_q <= ld_first;
    ld_flow_q  <= ld_flow;
    ul_ready_q <= ul_ready & rst_n;
  end

  function automatic logic [31:0] bump(input logic [31:0] value);
    return {value[31:16] + 16'd1, value[15:0] + 16'd1};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      tile_idle <= 1'b0;
      ul_valid  <= 1'b0;
      count     <= '0;
    end else begin
      ul_valid <= 1'b0;
      case (state)
        IDLE: begin
          tile_idle <= 1'b1;
          if (ld_valid_q && ld_first_q) begin
            flow[0]   <= ld_flow_q;
            count     <= 11'd1;
            state     <= LOAD;
            tile_idle <= 1'b0;
          end
        end
        LOAD: begin
          if (ld_valid_q) begin
            flow[count[9:0]] <= ld_flow_q;
            count <= count + 11'd1;
            if (count == 11'd1023) begin
              state <= SOLVE;
              count <= '0;
            end
          end
        end
        SOLVE: begin
          count <= count + 11'd1;
          if (count == 11'(SOLVE_CYCLES)) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          count <= '0;
          if (ul_ready_q) begin
            state <= UNLOAD;
          end
        end
        default: begin
          ul_valid <= 1'b1;
          for (int i = 0; i < 4; i++) begin
            ul_data[32 * i +: 32] <= bump(flow[{count[7:0], 2'(i)}]);
          end
          count <= count + 11'd1;
          if (count == 11'd255) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
