module pna_ahb (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        smp_running,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        fab_running,
  input  logic        scan_en,
  output logic        host_request,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_read_data
);

endmodule
