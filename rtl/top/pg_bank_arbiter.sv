// ---------------------------------------------------------------------------
// pg_bank_arbiter.sv
// Coalescing bank arbitration and bank pin registers
// ---------------------------------------------------------------------------

module pg_bank_arbiter (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          read_request,
  input  logic [7:0]    read_banks,
  input  logic [7:0]    read_addr,
  output logic          read_grant,

  input  logic [3:0]    head_valid,
  input  logic [3:0]    head_urgent,
  input  logic [11:0]   head_bank,
  input  logic [31:0]   head_addr,
  output logic [3:0]    pop,
  input  logic [1023:0] write_data,

  output logic [7:0]    bank_ce,
  output logic [7:0]    bank_we,
  output logic [63:0]   bank_addr,
  output logic [2047:0] bank_wdata
);

  // ===========================================================================
  // Reader
  // ===========================================================================

  // The reader takes two adjacent banks. It loses both only to an urgent
  // write queue whose head needs one of them. A queue is urgent when it
  // holds two or more words or when its head is the last word of a frame.
  logic [7:0] read_wants;
  logic [7:0] read_holds;
  logic [3:0] read_meets;
  logic [3:0] urgent_hit;

  assign read_wants = {8{read_request}} & read_banks;

  // Whether each writer's head needs a bank of the read is found once, from
  // registers, and serves both the read grant and the writer's candidacy.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_meets[i] = read_wants[head_bank[3*i +: 3]];
      urgent_hit[i] = head_valid[i] & head_urgent[i] & read_meets[i];
    end
  end

  assign read_grant = read_request & (urgent_hit == 4'd0);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_holds[b] = read_grant & read_wants[b];
    end
  end

  // ===========================================================================
  // Writers
  // ===========================================================================

  // Banks b and b + 4 share one write data bus, so at most one write per bus
  // is granted. Among writers of one bus, an urgent queue goes first, then
  // the order rotates every cycle, so an urgent head waits at most three
  // cycles.
  logic [1:0] rotate;
  logic [3:0] candidate;
  logic [1:0] rank [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = head_valid[i] & !(read_grant & read_meets[i]);
      rank[i]      = i[1:0] - rotate;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pop[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          if (candidate[j] & (head_bank[3*j +: 2] == head_bank[3*i +: 2])) begin
            if ((head_urgent[j] & !head_urgent[i]) |
                ((head_urgent[j] == head_urgent[i]) & (rank[j] < rank[i]))) begin
              pop[i] = 1'b0;
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Bank pin registers
  // ===========================================================================

  logic [3:0] bus_select [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate  <= 2'd0;
      bank_ce <= 8'd0;
      bank_we <= 8'd0;
      for (int g = 0; g < 4; g++) begin
        bus_select[g] <= 4'd0;
      end
    end else begin
      rotate <= rotate + 2'd1;
      for (int b = 0; b < 8; b++) begin
        bank_ce[b] <= read_holds[b];
        bank_we[b] <= 1'b0;
        for (int i = 0; i < 4; i++) begin
          if (pop[i] & (head_bank[3*i +: 3] == b[2:0])) begin
            bank_ce[b] <= 1'b1;
            bank_we[b] <= 1'b1;
          end
        end
      end
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < 4; i++) begin
          bus_select[g][i] <= pop[i] & (head_bank[3*i +: 2] == g[1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_addr[8*b +: 8] <= read_addr;
      for (int i = 0; i < 4; i++) begin
        if (pop[i] & (head_bank[3*i +: 3] == b[2:0])) begin
          bank_addr[8*b +: 8] <= head_addr[8*i +: 8];
        end
      end
    end
  end

  // ===========================================================================
  // Write data buses
  // ===========================================================================

  logic [255:0] bus [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      bus[g] = '0;
      for (int i = 0; i < 4; i++) begin
        bus[g] = bus[g] | ({256{bus_select[g][i]}} & write_data[256*i +: 256]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_wdata[256*b +: 256] = bus[b % 4];
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    for (int b = 0; b < 8; b++) begin
      assert (!(read_holds[b] & (((head_bank[2:0] == b[2:0]) & pop[0]) |
                                 ((head_bank[5:3] == b[2:0]) & pop[1]) |
                                 ((head_bank[8:6] == b[2:0]) & pop[2]) |
                                 ((head_bank[11:9] == b[2:0]) & pop[3]))))
        else $error("pg_bank_arbiter: two accesses to one bank");
    end
    for (int g = 0; g < 4; g++) begin
      assert ((bus_select[g] & (bus_select[g] - 4'd1)) == 4'd0)
        else $error("pg_bank_arbiter: two writers on one data bus");
    end
  end

endmodule
