module sf_bank_queue_released (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  stored_opcode,
  output logic [7:0]  stored_set,
  output logic        empty,
  output logic        occupied
);

  logic [63:0] entry_data [4];
  logic [63:0] stored_data;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        store;
  logic        leave;

  assign occupied = !empty;
  assign head_valid = !empty || push_valid;
  assign stored_data = entry_data[head];
  assign stored_opcode = stored_data[47:40];
  assign stored_set = stored_data[11:4];
  assign head_data = empty ? push_data : stored_data;

  // an arrival into an empty queue that issues at once is not stored
  assign store = push_valid && !(empty && pop);
  assign leave = pop && !empty;

  // empty is kept as a flop of its own, because issue waits on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      empty <= 1'b1;
    end else begin
      if (store) begin
        tail <= tail + 2'd1;
      end
      if (leave) begin
        head <= head + 2'd1;
      end
      if (store != leave) begin
        count <= store ? count + 3'd1 : count - 3'd1;
        empty <= leave && count == 3'd1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store && tail == 2'(index)) begin
        entry_data[index] <= push_data;
      end
    end
  end

endmodule
