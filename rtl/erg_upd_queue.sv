// Update queue of one engine; the window takes only what was queued at frame start.
module erg_upd_queue
  import erg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              push,
  input  logic [PAIR_W-1:0] push_pair,
  input  logic [PATH_W-1:0] push_path,
  input  logic              snap,
  input  logic              pop,
  output logic              head_valid,
  output logic [PAIR_W-1:0] head_pair,
  output logic [PATH_W-1:0] head_path,
  output logic              roomy
);

  localparam int ENTRY_W = PAIR_W + PATH_W;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] budget;  // entries left for this window
  logic accept;

  assign accept = push && (count != COUNT_W'(QUEUE_DEPTH));

  function automatic logic [PTR_W-1:0] wrap_next(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(QUEUE_DEPTH - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      budget <= '0;
    end else if (flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      budget <= '0;
    end else begin
      if (accept) begin
        wr_ptr <= wrap_next(wr_ptr);
      end
      if (pop) begin
        rd_ptr <= wrap_next(rd_ptr);
      end
      count <= count + COUNT_W'(accept) - COUNT_W'(pop);
      if (snap) begin
        budget <= count;
      end else if (pop) begin
        budget <= budget - COUNT_W'(1);
      end
    end
  end

  // ENTRIES
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entries;
  logic [ENTRY_W-1:0] head;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    erg_clock_gate u_gate (
      .clk,
      .enable(accept && (wr_ptr == PTR_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= {push_pair, push_path};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rd_ptr == PTR_W'(i)) begin
        head = entries[i];
      end
    end
  end

  assign head_valid = (budget != '0);
  assign {head_pair, head_path} = head;
  assign roomy = (count <= COUNT_W'(QUEUE_DEPTH - QUEUE_READY_FREE));

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push && !flush |-> count != COUNT_W'(QUEUE_DEPTH));
  a_pop_budget: assert property (@(posedge clk) disable iff (!rst_n) pop |-> budget != '0 && !snap);

endmodule
