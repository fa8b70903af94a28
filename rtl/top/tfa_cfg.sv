// Register port slave, global registers and the partitions' register buses.
module tfa_cfg
  import tfa_pkg::*;
(
  input  logic                     clk_cfg,
  input  logic                     cfg_reset,
  input  logic                     clk_core,
  input  logic                     core_reset,

  // HOST PORT (clk_cfg)
  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // PARTITION BUSES (clk_cfg)
  output logic [PORTS-1:0]         port_req,
  output logic [PORTS-1:0]         port_write,
  output logic [PORTS-1:0][7:0]    port_addr,
  output logic [PORTS-1:0][31:0]   port_wdata,
  input  logic [PORTS-1:0]         port_ack,
  input  logic [PORTS-1:0][31:0]   port_rdata,

  // ROUTE TABLE (clk_cfg)
  output logic                     route_write_key,
  output logic                     route_write_dest,
  output logic [4:0]               route_index,
  output logic [31:0]              route_write_data,
  input  logic [31:0]              route_read_key,
  input  logic [31:0]              route_read_dest,

  output logic [PORTS-1:0][9:0]    frame_limit,

  // STATUS AND EVENTS (clk_core)
  input  logic                     status_full,
  input  logic                     status_closing,
  input  logic [2:0]               event_unrouted,
  input  logic [2:0]               event_malformed,
  input  logic                     event_truncated,
  input  logic [2:0]               event_long,
  input  logic [2:0]               event_admitted
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4131;

  // ==========================================================================
  // COUNTERS (clk_core)
  // ==========================================================================

  // Counters run on the core clock and are read on clk_cfg. The clocks are
  // synchronous, so the read is a timed path.
  logic [31:0] count_unrouted;
  logic [31:0] count_malformed;
  logic [31:0] count_truncated;
  logic [31:0] count_long;
  logic [31:0] count_admitted;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count_unrouted <= '0;
      count_malformed <= '0;
      count_truncated <= '0;
      count_long <= '0;
      count_admitted <= '0;
    end else begin
      count_unrouted <= count_unrouted + 32'(event_unrouted);
      count_malformed <= count_malformed + 32'(event_malformed);
      count_truncated <= count_truncated + 32'(event_truncated);
      count_long <= count_long + 32'(event_long);
      count_admitted <= count_admitted + 32'(event_admitted);
    end
  end

  // COUNTER COPIES (clk_cfg)
  // The counters and status bits are copied on every clk_cfg edge and read
  // from the copies. The core-clock path then ends at a flop beside the
  // counter, and the read mux has the whole clk_cfg period. A read returns
  // the value of one clk_cfg cycle earlier.
  logic [31:0] read_unrouted;
  logic [31:0] read_malformed;
  logic [31:0] read_truncated;
  logic [31:0] read_long;
  logic [31:0] read_admitted;
  logic        read_full;
  logic        read_closing;

  always_ff @(posedge clk_cfg) begin
    read_unrouted <= count_unrouted;
    read_malformed <= count_malformed;
    read_truncated <= count_truncated;
    read_long <= count_long;
    read_admitted <= count_admitted;
    read_full <= status_full;
    read_closing <= status_closing;
  end

  // ==========================================================================
  // TRANSFER CONTROL (clk_cfg)
  // ==========================================================================

  // REQUEST REGISTERS
  // The request is registered at the pins and decoded a cycle later, because
  // the pins are on the south edge and the decode reaches the route table and
  // every partition's register bus. The host holds its request until cfg_ack.
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  typedef enum logic [1:0] {
    IDLE,
    PORT_WAIT,
    RELEASE
  } state_t;

  state_t      state;
  logic        accept;
  logic        is_global;
  logic        is_port;
  logic [1:0]  port_index;

  assign is_global = (request_addr[15:8] == 8'h00);
  assign is_port = (request_addr[15:10] == 6'b000100);
  assign port_index = request_addr[9:8];
  assign accept = (state == IDLE) && request;

  assign route_index = request_addr[4:0];
  assign route_write_data = request_wdata;
  assign route_write_key = accept && request_write && is_global && (request_addr[7:5] == 3'b001);
  assign route_write_dest = accept && request_write && is_global && (request_addr[7:5] == 3'b010);

  // GLOBAL READ DATA
  logic [31:0] global_rdata;

  always_comb begin
    global_rdata = '0;
    case (request_addr[7:0]) inside
      8'h00: global_rdata = ID_VALUE;
      8'h01: global_rdata = {30'd0, read_closing, read_full};
      [8'h02:8'h05]: global_rdata = {22'd0, frame_limit[request_addr[1:0] - 2'd2]};
      8'h10: global_rdata = read_unrouted;
      8'h11: global_rdata = read_malformed;
      8'h12: global_rdata = read_truncated;
      8'h13: global_rdata = read_long;
      8'h14: global_rdata = read_admitted;
      [8'h20:8'h3f]: global_rdata = route_read_key;
      [8'h40:8'h5f]: global_rdata = route_read_dest;
      default: global_rdata = '0;
    endcase
  end

  // FRAME LIMITS
  // Writes clamp to 16..512 DW.
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        frame_limit[p] <= 10'd512;
      end
    end else if (accept && request_write && is_global && (request_addr[7:0] >= 8'h02) && (request_addr[7:0] <= 8'h05)) begin
      if (request_wdata < 32'd16) begin
        frame_limit[request_addr[1:0] - 2'd2] <= 10'd16;
      end else if (request_wdata > 32'd512) begin
        frame_limit[request_addr[1:0] - 2'd2] <= 10'd512;
      end else begin
        frame_limit[request_addr[1:0] - 2'd2] <= request_wdata[9:0];
      end
    end
  end

  // STATE MACHINE
  // After an acknowledge the slave waits for the registered request to fall,
  // so a request still high in the acknowledge cycle is not taken twice.
  logic [1:0] active_port;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      port_req <= '0;
      active_port <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            if (is_port) begin
              port_req[port_index] <= 1'b1;
              active_port <= port_index;
              state <= PORT_WAIT;
            end else begin
              cfg_ack <= 1'b1;
              cfg_rdata <= (is_global && !request_write) ? global_rdata : 32'd0;
              state <= RELEASE;
            end
          end
        end
        PORT_WAIT: begin
          if (port_ack[active_port]) begin
            port_req[active_port] <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= request_write ? 32'd0 : port_rdata[active_port];
            state <= RELEASE;
          end
        end
        default: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Bus fields follow the held host request.
  always_ff @(posedge clk_cfg) begin
    for (int p = 0; p < PORTS; p++) begin
      port_write[p] <= request_write;
      port_addr[p] <= request_addr[7:0];
      port_wdata[p] <= request_wdata;
    end
  end

endmodule
