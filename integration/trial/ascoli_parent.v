// Stand-in parent of Ascoli-RNNT

module ascoli_parent (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  output         site_out,

  input          enc_valid,
  output         enc_ready,
  input  [255:0] enc_data,
  input          enc_first,
  input          enc_last,

  output         sym_valid,
  input          sym_ready,
  output [31:0]  sym_data,
  output         sym_last,

  input          ahb_hsel,
  input  [16:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Block, every port straight to the parent's
  ascoli_rnnt u_block (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enc_valid     (enc_valid),
    .enc_ready     (enc_ready),
    .enc_data      (enc_data),
    .enc_first     (enc_first),
    .enc_last      (enc_last),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_data      (sym_data),
    .sym_last      (sym_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stand-in for the monitor site, a chain of kit cells inside the keep-out
  wire site_tie;
  wire site_a;
  wire site_b;

  TIEHIx1_ASAP7_75t_L u_site_tie (
    .H (site_tie)
  );

  BUFx2_ASAP7_75t_L u_site_a (
    .A (site_tie),
    .Y (site_a)
  );

  BUFx2_ASAP7_75t_L u_site_b (
    .A (site_a),
    .Y (site_b)
  );

  BUFx2_ASAP7_75t_L u_site_c (
    .A (site_b),
    .Y (site_out)
  );

endmodule
