// Register file of the clk domain
//
// Requests come from the ring node one at a time. A plain register access is answered two cycles later
// with the register's value after the access, so the reply shows the state that the write left. MD_DATA
// goes to the rate predictor's MD port and is answered once the predictor acknowledges it.
module ra_registers #(
  parameter int NUM_CODERS = 3
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            req_valid,
  input  logic            req_write,
  input  logic [6:0]      req_address,
  input  logic [31:0]     req_data,
  output logic            rsp_valid,
  output logic            rsp_error,
  output logic [31:0]     rsp_data,

  output logic            enable,
  output logic [31:0]     ntb,
  output logic [15:0]     tile_blocks,
  output logic [16*8-1:0] weights,
  output logic [16*4-1:0] mbs,

  output logic            md_request,
  output logic            md_write,
  output logic [7:0]      md_address,
  output logic [31:0]     md_write_data,
  input  logic            md_ack,
  input  logic [31:0]     md_read_data,

  input  logic            framing_error,
  input  logic            ntb_taken,
  input  logic [31:0]     budget,
  input  logic            discarding,
  input  logic [1:0]      ps_busy,
  input  logic            count_coded,
  input  logic            count_empty,
  input  logic [2:0]      count_sitouts
);

  localparam logic [6:0] ADDRESS_ID             = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL           = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS         = 7'h02;
  localparam logic [6:0] ADDRESS_NTB            = 7'h03;
  localparam logic [6:0] ADDRESS_BUDGET         = 7'h04;
  localparam logic [6:0] ADDRESS_TILE_BLOCKS    = 7'h05;
  localparam logic [6:0] ADDRESS_BLOCKS_CODED   = 7'h06;
  localparam logic [6:0] ADDRESS_BLOCKS_EMPTY   = 7'h07;
  localparam logic [6:0] ADDRESS_FRAMING_ERRORS = 7'h08;
  localparam logic [6:0] ADDRESS_SITOUTS        = 7'h09;
  localparam logic [6:0] ADDRESS_MD_ADDR        = 7'h0A;
  localparam logic [6:0] ADDRESS_MD_DATA        = 7'h0B;
  localparam logic [6:0] ADDRESS_WEIGHT0        = 7'h10;
  localparam logic [6:0] ADDRESS_WEIGHT3        = 7'h13;
  localparam logic [6:0] ADDRESS_MB0            = 7'h14;
  localparam logic [6:0] ADDRESS_MB1            = 7'h15;

  localparam logic [31:0] ID_VALUE = {16'h4C52, 4'h0, 4'(NUM_CODERS), 8'h01};

  // Registers
  logic [31:0]      ntb_q;
  logic [15:0]      tile_blocks_q;
  logic [3:0][31:0] weight_q;
  logic [1:0][31:0] mb_q;
  logic             ntb_taken_flag;
  logic [31:0]      blocks_coded;
  logic [31:0]      blocks_empty;
  logic [31:0]      framing_errors;
  logic [31:0]      sitouts;

  // Address decode
  logic known;
  logic writable;
  logic error;
  logic md_access;
  logic plain_write;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    case (req_address)
      ADDRESS_ID,
      ADDRESS_STATUS,
      ADDRESS_BUDGET,
      ADDRESS_BLOCKS_CODED,
      ADDRESS_BLOCKS_EMPTY,
      ADDRESS_FRAMING_ERRORS,
      ADDRESS_SITOUTS: begin
        writable = 1'b0;
      end
      ADDRESS_CTRL,
      ADDRESS_NTB,
      ADDRESS_TILE_BLOCKS,
      ADDRESS_MD_ADDR,
      ADDRESS_MD_DATA,
      ADDRESS_MB0,
      ADDRESS_MB1: begin
        writable = 1'b1;
      end
      default: begin
        known = req_address >= ADDRESS_WEIGHT0 && req_address <= ADDRESS_WEIGHT3;
        writable = known;
      end
    endcase
  end

  assign error = !known || (req_write && !writable);
  assign md_access = req_address == ADDRESS_MD_DATA;
  assign plain_write = req_valid && req_write && !error && !md_access;

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else if (framing_error) begin
      enable <= 1'b0;
    end else if (plain_write && req_address == ADDRESS_CTRL) begin
      enable <= req_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ntb_q <= '0;
      tile_blocks_q <= '0;
      weight_q <= {4{32'h1010_1010}};
      mb_q <= {2{32'hFFFF_FFFF}};
    end else if (plain_write) begin
      case (req_address)
        ADDRESS_NTB: begin
          ntb_q <= req_data;
        end
        ADDRESS_TILE_BLOCKS: begin
          tile_blocks_q <= req_data[15:0];
        end
        ADDRESS_MB0: begin
          mb_q[0] <= req_data;
        end
        ADDRESS_MB1: begin
          mb_q[1] <= req_data;
        end
        default: begin
          if (req_address >= ADDRESS_WEIGHT0 && req_address <= ADDRESS_WEIGHT3) begin
            weight_q[req_address[1:0]] <= req_data;
          end
        end
      endcase
    end
  end

  assign ntb = ntb_q;
  assign tile_blocks = tile_blocks_q;
  assign weights = weight_q;
  assign mbs = mb_q;

  // A ring write to NTB wins over the loop taking NTB on the same cycle, so the flag ends cleared.
  always_ff @(posedge clk) begin
    if (rst) begin
      ntb_taken_flag <= 1'b0;
    end else if (plain_write && req_address == ADDRESS_NTB) begin
      ntb_taken_flag <= 1'b0;
    end else if (ntb_taken) begin
      ntb_taken_flag <= 1'b1;
    end
  end

  // Counters
  // The increments are registered first, because count_sitouts comes from the selector's assignment logic
  // and its path through a 32-bit adder missed setup at global route.
  logic       coded_step;
  logic       empty_step;
  logic       framing_step;
  logic [2:0] sitouts_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      coded_step <= 1'b0;
      empty_step <= 1'b0;
      framing_step <= 1'b0;
      sitouts_step <= 3'd0;
    end else begin
      coded_step <= count_coded;
      empty_step <= count_empty;
      framing_step <= framing_error;
      sitouts_step <= count_sitouts;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_coded <= '0;
      blocks_empty <= '0;
      framing_errors <= '0;
      sitouts <= '0;
    end else begin
      blocks_coded <= blocks_coded + 32'(coded_step);
      blocks_empty <= blocks_empty + 32'(empty_step);
      framing_errors <= framing_errors + 32'(framing_step);
      sitouts <= sitouts + 32'(sitouts_step);
    end
  end

  // MD port
  always_ff @(posedge clk) begin
    if (rst) begin
      md_request <= 1'b0;
    end else if (req_valid && !error && md_access) begin
      md_request <= 1'b1;
    end else if (md_ack) begin
      md_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && !error && md_access) begin
      md_write <= req_write;
      md_write_data <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      md_address <= '0;
    end else if (md_request && md_ack) begin
      md_address <= md_address + 8'd1;
    end else if (plain_write && req_address == ADDRESS_MD_ADDR) begin
      md_address <= req_data[7:0];
    end
  end

  // Reply after a plain access
  logic       reply_pending;
  logic       reply_error;
  logic [6:0] reply_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_pending <= 1'b0;
    end else begin
      reply_pending <= req_valid && (error || !md_access);
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      reply_error <= error;
      reply_address <= req_address;
    end
  end

  logic [31:0] read_value;

  always_comb begin
    case (reply_address)
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_CTRL:           read_value = {31'd0, enable};
      ADDRESS_STATUS:         read_value = {27'd0, ps_busy, discarding, ntb_taken_flag, enable};
      ADDRESS_NTB:            read_value = ntb_q;
      ADDRESS_BUDGET:         read_value = budget;
      ADDRESS_TILE_BLOCKS:    read_value = {16'd0, tile_blocks_q};
      ADDRESS_BLOCKS_CODED:   read_value = blocks_coded;
      ADDRESS_BLOCKS_EMPTY:   read_value = blocks_empty;
      ADDRESS_FRAMING_ERRORS: read_value = framing_errors;
      ADDRESS_SITOUTS:        read_value = sitouts;
      ADDRESS_MD_ADDR:        read_value = {24'd0, md_address};
      ADDRESS_MB0:            read_value = mb_q[0];
      ADDRESS_MB1:            read_value = mb_q[1];
      default: begin
        if (reply_address >= ADDRESS_WEIGHT0 && reply_address <= ADDRESS_WEIGHT3) begin
          read_value = weight_q[reply_address[1:0]];
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  // Reply
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= reply_pending || (md_request && md_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_pending) begin
      rsp_error <= reply_error;
      rsp_data <= read_value;
    end else if (md_request && md_ack) begin
      rsp_error <= 1'b0;
      rsp_data <= md_write ? md_write_data : md_read_data;
    end
  end

  // Internal invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(req_valid && (md_request || reply_pending)))
      else $error("register request while another is open");
    end
  end

endmodule
