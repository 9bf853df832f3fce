// Register ring stop.
// Beats pass from a two-entry input buffer through one decode step into a
// two-entry output buffer, so both ready and output are registered. Beats
// alternate between header and data from reset. A write or read header for
// this node is turned into a response, and its data word is replaced by the
// register's value after the access.
module ring_node
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            node_id,
  input  logic                  i_valid,
  input  logic [31:0]           i_data,
  output logic                  i_ready,
  output logic                  o_valid,
  output logic [31:0]           o_data,
  input  logic                  o_ready,
  output logic [USERS-1:0]      cfg_mask,
  output logic [NV_W-1:0]       cfg_floor,
  input  logic [31:0]           status
);

  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ = 2'b10;
  localparam logic [1:0] CMD_RESPONSE = 2'b11;

  localparam logic [7:0] ADDR_USERS = 8'h00;
  localparam logic [7:0] ADDR_FLOOR = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;

  // Input buffer
  logic [1:0][31:0] in_entry;
  logic             in_write_slot;
  logic             in_read_slot;
  logic [1:0]       in_count;
  logic             in_push;
  logic             in_pop;
  logic [1:0]       in_count_next;

  assign in_push = i_valid && i_ready;
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count <= '0;
      in_write_slot <= 1'b0;
      in_read_slot <= 1'b0;
      i_ready <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_write_slot <= in_write_slot ^ in_push;
      in_read_slot <= in_read_slot ^ in_pop;
      i_ready <= in_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_entry[in_write_slot] <= i_data;
    end
  end

  // Decode
  logic [31:0] beat;
  logic        out_room;
  logic        expect_header;
  logic        hit;
  logic        hit_write;
  logic [7:0]  hit_addr;
  logic        header_hit;

  assign beat = in_entry[in_read_slot];
  assign in_pop = in_count != 2'd0 && out_room;
  assign header_hit = (beat[31:30] == CMD_WRITE || beat[31:30] == CMD_READ) && beat[29:28] == node_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      hit <= 1'b0;
    end else if (in_pop) begin
      expect_header <= !expect_header;
      hit <= expect_header && header_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && expect_header) begin
      hit_write <= beat[31:30] == CMD_WRITE;
      hit_addr <= beat[7:0];
    end
  end

  // Registers
  logic access_write;

  assign access_write = in_pop && !expect_header && hit && hit_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_mask <= '1;
      cfg_floor <= '0;
    end else if (access_write) begin
      if (hit_addr == ADDR_USERS) begin
        cfg_mask <= beat[USERS-1:0];
      end
      if (hit_addr == ADDR_FLOOR) begin
        cfg_floor <= beat;
      end
    end
  end

  // Value after the access
  logic [31:0] after_value;

  always_comb begin
    case (hit_addr)
      ADDR_USERS: begin
        after_value = {28'd0, hit_write ? beat[USERS-1:0] : cfg_mask};
      end
      ADDR_FLOOR: begin
        after_value = hit_write ? beat : cfg_floor;
      end
      ADDR_STATUS: begin
        after_value = status;
      end
      default: begin
        after_value = '0;
      end
    endcase
  end

  logic [31:0] beat_out;

  always_comb begin
    if (expect_header && header_hit) begin
      beat_out = {CMD_RESPONSE, beat[29:0]};
    end else if (!expect_header && hit) begin
      beat_out = after_value;
    end else begin
      beat_out = beat;
    end
  end

  // Output buffer
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        main_free;
  logic        load_main;
  logic        load_spare;

  assign main_free = !o_valid || o_ready;
  assign load_main = main_free && (spare_valid || in_pop);
  assign load_spare = in_pop && !main_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      o_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_room <= 1'b0;
    end else begin
      if (main_free) begin
        o_valid <= spare_valid || in_pop;
      end
      if (load_main) begin
        spare_valid <= 1'b0;
      end else if (load_spare) begin
        spare_valid <= 1'b1;
      end
      out_room <= !(load_spare || (spare_valid && !load_main));
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      o_data <= spare_valid ? spare_data : beat_out;
    end
    if (load_spare) begin
      spare_data <= beat_out;
    end
  end

endmodule
