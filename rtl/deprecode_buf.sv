// Reorder buffer between the apply stage and the IDFT.
// Every apply result is written to the two reorder RAMs at word
// 128 slot + RE index, and a symbol becomes readable once its subcarrier 11
// is written. Complete symbols are read back in order, slot by slot in the
// order of their claims, through a two-entry queue that the IDFT drains. The
// apply write cannot wait, so it takes the RAM port and a read due in the
// same cycle goes one cycle later.
module deprecode_buf
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,

  input  logic                  in_valid,
  input  re_ctx_t               in_ctx,
  input  logic [3:0][1:0][15:0] in_o,

  output logic [1:0]            slot_free,
  input  logic                  slot_claim,
  input  logic                  slot_claim_id,

  output logic                  rob_ce,
  output logic                  rob_we,
  output logic [7:0]            rob_addr,
  output logic [1:0][63:0]      rob_wdata,
  input  logic [1:0][63:0]      rob_rdata,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [3:0][1:0][15:0] out_data,
  output logic [7:0]            out_seq,
  output logic [3:0]            out_symbol,
  output logic [3:0]            out_index
);

  localparam int DEPTH = 2;

  // Slot state
  logic [1:0]       claimed;
  logic             head;
  logic [3:0]       complete [2];
  logic [SEQ_W-1:0] slot_seq [2];

  assign slot_free = ~claimed;

  // Read and pop positions within the head slot
  logic [3:0] read_symbol;
  logic [3:0] read_index;
  logic [6:0] read_word;
  logic [3:0] pop_symbol;
  logic [3:0] pop_index;

  // Queue state
  logic [1:0] credits;
  logic [1:0] count;
  logic       read_issue;
  logic       pop;
  logic       slot_done;

  assign read_issue = !in_valid && claimed[head] && complete[head] > read_symbol && credits != 2'd0;
  assign pop = out_valid && out_ready;
  assign slot_done = pop && pop_symbol == 4'd9 && pop_index == 4'd11;

  // RAM port, the write first
  always_ff @(posedge clk) begin
    if (rst) begin
      rob_ce <= 1'b0;
      rob_we <= 1'b0;
      rob_addr <= '0;
    end else if (in_valid) begin
      rob_ce <= 1'b1;
      rob_we <= 1'b1;
      rob_addr <= {in_ctx.slot, in_ctx.re_index};
    end else if (read_issue) begin
      rob_ce <= 1'b1;
      rob_we <= 1'b0;
      rob_addr <= {head, read_word};
    end else begin
      rob_ce <= 1'b0;
      rob_we <= 1'b0;
    end
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (test_mode),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    rob_wdata[0] <= in_o[1:0];
    rob_wdata[1] <= in_o[3:2];
  end

  // Claims, completed symbols and frees
  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      head <= 1'b0;
      complete[0] <= '0;
      complete[1] <= '0;
    end else begin
      if (slot_done) begin
        claimed[head] <= 1'b0;
        head <= !head;
      end else if (slot_claim && !claimed[head]) begin
        head <= slot_claim_id;
      end

      if (slot_claim) begin
        claimed[slot_claim_id] <= 1'b1;
        complete[slot_claim_id] <= '0;
      end

      if (in_valid && in_ctx.subcarrier == 4'd11) begin
        complete[in_ctx.slot] <= in_ctx.symbol + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_seq[in_ctx.slot] <= in_ctx.seq;
    end
  end

  // Read and pop positions
  always_ff @(posedge clk) begin
    if (rst || slot_done) begin
      read_symbol <= '0;
      read_index <= '0;
      read_word <= '0;
      pop_symbol <= '0;
      pop_index <= '0;
    end else begin
      if (read_issue) begin
        read_word <= read_word + 7'd1;
        if (read_index == 4'd11) begin
          read_index <= '0;
          read_symbol <= read_symbol + 4'd1;
        end else begin
          read_index <= read_index + 4'd1;
        end
      end

      if (pop) begin
        if (pop_index == 4'd11) begin
          pop_index <= '0;
          pop_symbol <= pop_symbol + 4'd1;
        end else begin
          pop_index <= pop_index + 4'd1;
        end
      end
    end
  end

  // Read data returns two cycles after the request
  logic read_wait;
  logic read_arrive;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
    end else begin
      read_wait <= rob_ce && !rob_we;
      read_arrive <= read_wait;
    end
  end

  // Queue to the IDFT. A credit is taken when a read is issued, so every
  // read in flight has a place when its data returns.
  logic [1:0][63:0] queue [DEPTH];
  logic             write_slot;
  logic             read_slot;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic             entry_clk;
    logic [1:0][63:0] word;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (read_arrive && write_slot == 1'(entry)),
      .test_en (test_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= rob_rdata;
    end

    assign queue[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 2'(DEPTH);
      count <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      credits <= credits - 2'(read_issue) + 2'(pop);
      count <= count + 2'(read_arrive) - 2'(pop);
      if (read_arrive) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = queue[read_slot];
  assign out_seq = slot_seq[head];
  assign out_symbol = pop_symbol;
  assign out_index = pop_index;

  // Checks start once a reset has been seen, since the state is arbitrary
  // before that in a run from a random start
  logic checks_armed;
  initial checks_armed = 1'b0;
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_armed <= 1'b1;
    end
  end

  // Every apply write reaches the RAM in the next cycle, and a read never
  // shares a cycle with it or finds the queue full
  // A write strobe without the chip enable would be lost by the macro silently
  no_dropped_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(rob_we && !rob_ce));
  write_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) in_valid |=> rob_ce && rob_we);
  read_after_write: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(read_issue && in_valid));
  queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) read_arrive |-> count != 2'(DEPTH) || pop);
  write_to_claimed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) in_valid |-> claimed[in_ctx.slot]);
  symbols_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
                                     in_valid && in_ctx.subcarrier == 4'd11 |-> in_ctx.symbol == complete[in_ctx.slot]);

endmodule
