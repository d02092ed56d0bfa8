module chest_tb_ahb_checker (
  input logic        fab_clk,
  input logic        fab_rst_n,
  input logic        enable,
  input logic        irq_quiet,     // no event may raise the interrupt now
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        irq
);

  logic        pending = 1'b0;   // an address phase was offered while hready was low
  logic [11:0] pending_address;
  logic [1:0]  pending_trans;
  logic        pending_write;
  logic [2:0]  pending_size;
  logic        read_phase = 1'b0;   // the data phase of a read of this slave runs now
  logic [11:0] read_address;

  function automatic void fail(input string message);
    $display("BENCH FAIL ahb: %s at %0t", message, $time);
    $error("ahb: %s", message);
    $finish;
  endfunction

  always @(negedge fab_clk) begin
    if (enable) begin

      // SLAVE RESPONSE
      if (hreadyout !== 1'b1) begin
        fail("hreadyout is low");
      end
      if (hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end
      if (!fab_rst_n && irq) begin
        fail("irq is high during the fabric reset");
      end
      if (irq_quiet && irq) begin
        fail("irq rose without an event");
      end
      if (read_phase && fab_rst_n && $isunknown(hrdata)) begin
        fail($sformatf("hrdata is %h in the data phase of a read of %h", hrdata, read_address));
      end

      // MASTER SIDE
      if (htrans == 2'b01) begin
        fail("BUSY transfer, which this bus never issues");
      end
      if (pending && fab_rst_n) begin
        if (haddr != pending_address || htrans != pending_trans || hwrite != pending_write || hsize != pending_size) begin
          fail("address phase changed during a wait state");
        end
      end
      pending         = fab_rst_n && hsel && htrans[1] && !hready;
      pending_address = haddr;
      pending_trans   = htrans;
      pending_write   = hwrite;
      pending_size    = hsize;
      read_phase      = fab_rst_n && hsel && htrans[1] && !hwrite && hready;
      read_address    = haddr;
    end else begin
      pending    = 1'b0;
      read_phase = 1'b0;
    end
  end

endmodule
