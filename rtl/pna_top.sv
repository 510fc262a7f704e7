module pna_top
  import pna_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic [11:0] adc0_data,
  input  logic        adc0_strobe,
  input  logic [11:0] adc1_data,
  input  logic        adc1_strobe,
  input  logic [11:0] adc2_data,
  input  logic        adc2_strobe,
  input  logic [11:0] adc3_data,
  input  logic        adc3_strobe,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [31:0] res_data,
  output logic        res_valid,
  output logic        res_last,
  input  logic        res_ready,

  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
