// dmu port signals

`define DMU_READ_PORT(n) \
  logic rd``n``_req_valid; \
  logic rd``n``_req_ready; \
  logic [11:0] rd``n``_req_addr; \
  logic rd``n``_rsp_valid; \
  logic [31:0] rd``n``_rsp_data;

`define DMU_RECEIVE_LINK(k) \
  logic rx``k``_valid; \
  logic [63:0] rx``k``_data; \
  logic rx``k``_credit; \
  logic [1:0] rx``k``_credit_queue; \
  logic rx``k``_up;

// clocks, resets and test
logic clk;
logic aclk;
logic rst_n;
logic aresetn;
logic scan_en;
logic test_mode;
logic [7:0] scan_in;
logic [7:0] scan_out;

// design cycle
logic cycle_start;
logic commit_done;

// write port
logic wr_valid;
logic wr_ready;
logic [11:0] wr_addr;
logic [31:0] wr_data;

// read ports
`DMU_READ_PORT(0)
`DMU_READ_PORT(1)
`DMU_READ_PORT(2)
`DMU_READ_PORT(3)
`DMU_READ_PORT(4)
`DMU_READ_PORT(5)
`DMU_READ_PORT(6)
`DMU_READ_PORT(7)
`DMU_READ_PORT(8)
`DMU_READ_PORT(9)
`DMU_READ_PORT(10)
`DMU_READ_PORT(11)
`DMU_READ_PORT(12)
`DMU_READ_PORT(13)
`DMU_READ_PORT(14)
`DMU_READ_PORT(15)

// transmit link
logic tx_valid;
logic [63:0] tx_data;
logic tx_credit;
logic tx_up;

// receive links
`DMU_RECEIVE_LINK(0)
`DMU_RECEIVE_LINK(1)
`DMU_RECEIVE_LINK(2)
`DMU_RECEIVE_LINK(3)

// AXI4-Lite
logic s_axi_awvalid;
logic s_axi_awready;
logic [11:0] s_axi_awaddr;
logic s_axi_wvalid;
logic s_axi_wready;
logic [31:0] s_axi_wdata;
logic [3:0] s_axi_wstrb;
logic s_axi_bvalid;
logic s_axi_bready;
logic [1:0] s_axi_bresp;
logic s_axi_arvalid;
logic s_axi_arready;
logic [11:0] s_axi_araddr;
logic s_axi_rvalid;
logic s_axi_rready;
logic [31:0] s_axi_rdata;
logic [1:0] s_axi_rresp;
logic err_irq;

// Tie every functional input low.
task automatic idle_inputs();
  cycle_start = 1'b0;
  wr_valid = 1'b0;
  wr_addr = '0;
  wr_data = '0;
  {rd0_req_valid, rd1_req_valid, rd2_req_valid, rd3_req_valid,
   rd4_req_valid, rd5_req_valid, rd6_req_valid, rd7_req_valid,
   rd8_req_valid, rd9_req_valid, rd10_req_valid, rd11_req_valid,
   rd12_req_valid, rd13_req_valid, rd14_req_valid, rd15_req_valid} = '0;
  {rd0_req_addr, rd1_req_addr, rd2_req_addr, rd3_req_addr,
   rd4_req_addr, rd5_req_addr, rd6_req_addr, rd7_req_addr,
   rd8_req_addr, rd9_req_addr, rd10_req_addr, rd11_req_addr,
   rd12_req_addr, rd13_req_addr, rd14_req_addr, rd15_req_addr} = '0;
  tx_credit = 1'b0;
  {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
  {rx0_data, rx1_data, rx2_data, rx3_data} = '0;
  {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
  s_axi_awaddr = '0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_araddr = '0;
endtask
