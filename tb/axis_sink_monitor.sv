// ---------------------------------------------------------------------------
// axis_sink_monitor.sv
// AXI4-Stream slave and checker for datagrams toward InfiniBand
// ---------------------------------------------------------------------------

module axis_sink_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic [1:0]   tdest,
  output logic         tready
);

  import ref_model_pkg::*;
  import tb_pkg::*;

  bit         enabled;
  int         ready_percent;
  bit         hold_low;
  int         errors;
  string      messages[$];
  int         datagrams;
  int         partial_discarded;
  longint     beats;
  real        last_datagram_time;
  bit         capture;
  bit         closed;
  int         late_datagrams;
  frame_item  captured[$];

  bytes_t     datagram;
  bit [1:0]   datagram_dest;
  bit         previous_stalled;
  bit [511:0] previous_data;
  bit [63:0]  previous_keep;
  bit         previous_last;
  bit [1:0]   previous_dest;

  initial begin
    tready             = 1'b0;
    enabled            = 1'b0;
    ready_percent      = 100;
    hold_low           = 1'b0;
    errors             = 0;
    datagrams          = 0;
    partial_discarded  = 0;
    beats              = 0;
    last_datagram_time = 0.0;
    capture            = 1'b0;
    closed             = 1'b0;
    late_datagrams     = 0;
    previous_stalled   = 1'b0;
    previous_data      = '0;
    previous_keep      = '0;
    previous_last      = 1'b0;
    previous_dest      = 2'd0;
    datagram_dest      = 2'd0;
  end

  function automatic void fail(string text);
    errors++;
    if (messages.size() < 20) begin
      messages.push_back(text);
    end
  endfunction

  function automatic bit keep_contiguous(bit [63:0] keep);
    return keep != 0 && ((keep + 64'd1) & keep) == 0;
  endfunction

  always @(posedge clk) begin
    if (!enabled) begin
      previous_stalled = 1'b0;
    end else if (rst_n !== 1'b1) begin
      if (tvalid !== 1'b0) begin
        fail("m_axis_tvalid high during core reset");
      end
      if (datagram.size() > 0) begin
        partial_discarded++;
        datagram = {};
      end
      previous_stalled = 1'b0;
    end else begin
      // A beat once offered stays unchanged until taken
      if (previous_stalled) begin
        if (tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before the beat was taken");
        end else if (tdata !== previous_data || tkeep !== previous_keep || tlast !== previous_last ||
                     tdest !== previous_dest) begin
          fail("m_axis beat changed while stalled");
        end
      end

      if (tvalid === 1'b1 && tready === 1'b1) begin
        beats++;
        if (datagram.size() == 0) begin
          datagram_dest = tdest;
        end else if (tdest !== datagram_dest) begin
          fail($sformatf("m_axis_tdest changed from %0d to %0d inside a datagram", datagram_dest, tdest));
        end
        if (!tlast && tkeep !== '1) begin
          fail($sformatf("m_axis beat before the last has tkeep %016x", tkeep));
        end
        if (tlast && !keep_contiguous(tkeep)) begin
          fail($sformatf("m_axis last beat has tkeep %016x", tkeep));
        end
        for (int i = 0; i < 64; i++) begin
          if (tkeep[i]) begin
            datagram.push_back(tdata[8*i +: 8]);
          end
        end
        if (datagram.size() > 65600) begin
          fail("m_axis datagram runs past 65,600 bytes without tlast");
          datagram = {};
        end
        if (tlast) begin
          datagrams++;
          last_datagram_time = $realtime;
          // After the run's last check a datagram is only counted
          if (closed) begin
            late_datagrams++;
          end else begin
            rx_checker.check(datagram, int'(datagram_dest));
          end
          if (capture) begin
            frame_item item;
            item = new(datagram);
            item.port = int'(datagram_dest);
            captured.push_back(item);
          end
          datagram = {};
        end
      end
      previous_stalled = (tvalid === 1'b1) && (tready !== 1'b1);
      previous_data    = tdata;
      previous_keep    = tkeep;
      previous_last    = tlast;
      previous_dest    = tdest;
    end

    if (hold_low || !enabled) begin
      tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      tready <= 1'b1;
    end else begin
      tready <= random.chance(ready_percent);
    end
  end

endmodule
