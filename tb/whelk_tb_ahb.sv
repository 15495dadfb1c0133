// ---------------------------------------------------------------------------
// whelk_tb_ahb.sv  AHB-Lite master tasks
// ---------------------------------------------------------------------------
module whelk_tb_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  import whelk_ref_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Response codes of a transfer
  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int RESET     = 2;
  localparam int STUCK     = 3;
  localparam int MALFORMED = 4;

  // Owning the data phase routes hreadyout back as hready
  logic own         = 1'b0;
  logic other_ready = 1'b1;
  assign hready = own ? hreadyout : other_ready;

  int   waits       = 0;
  int   wait_limit  = 200;
  int   transfers   = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  task automatic address(bit write, logic [11:0] addr, logic [2:0] size, logic [1:0] trans);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = trans;
    hwrite = write;
    hsize  = size;
  endtask

  task automatic release_bus();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // Data phase from the falling edge after its address was sampled
  task automatic data_phase(bit write, logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    own   = 1'b1;
    if (write) hwdata = wdata;
    waits = 0;
    resp  = STUCK;
    rdata = '0;
    forever begin
      if (hresetn !== 1'b1) begin
        resp = RESET;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        resp  = (hresp === 1'b0) ? OKAY : MALFORMED;
        break;
      end
      if (hresp === 1'b1) begin
        // First cycle of ERROR: the second must end it
        @(negedge hclk);
        if (hresp === 1'b1 && hreadyout === 1'b1) resp = ERROR;
        else resp = MALFORMED;
        break;
      end
      if (waits >= wait_limit) break;
      waits++;
      @(negedge hclk);
    end
    @(negedge hclk);
    own = 1'b0;
    transfers++;
  endtask

  task automatic transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp);
    @(negedge hclk);
    address(write, addr, size, NONSEQ);
    @(negedge hclk);
    release_bus();
    data_phase(write, wdata, rdata, resp);
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output int resp);
    logic [31:0] unused;
    transfer(1'b1, addr, 3'd2, data, unused, resp);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output int resp);
    transfer(1'b0, addr, 3'd2, '0, data, resp);
  endtask

  // Write, then a read whose address phase overlaps the write's data phase
  task automatic write_read(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr,
                            output logic [31:0] rdata, output int wresp, output int rresp);
    logic [31:0] unused;
    @(negedge hclk);
    address(1'b1, waddr, 3'd2, NONSEQ);
    @(negedge hclk);
    own    = 1'b1;
    hwdata = wdata;
    address(1'b0, raddr, 3'd2, NONSEQ);
    wresp  = (hreadyout === 1'b1 && hresp === 1'b0) ? OKAY : MALFORMED;
    @(negedge hclk);
    release_bus();
    data_phase(1'b0, '0, rdata, rresp);
  endtask

  // An address phase the slave must ignore (hready low, or IDLE and BUSY)
  task automatic ignored(logic [11:0] addr, logic [31:0] data, logic [1:0] trans, bit stalled,
                         output int resp);
    logic [31:0] unused;
    @(negedge hclk);
    address(1'b1, addr, 3'd2, trans);
    other_ready = ~stalled;
    @(negedge hclk);
    other_ready = 1'b1;
    release_bus();
    hwdata = data;
    resp   = (hreadyout === 1'b1 && hresp === 1'b0) ? OKAY : MALFORMED;
    @(negedge hclk);
  endtask

  // Address phase at the release of hresetn, before the internal reset ends
  task automatic transfer_at_release(bit write, logic [11:0] addr, logic [31:0] wdata,
                                     output logic [31:0] rdata, output int resp);
    address(write, addr, 3'd2, NONSEQ);
    @(posedge hresetn);
    @(negedge hclk);
    release_bus();
    data_phase(write, wdata, rdata, resp);
  endtask

endmodule
