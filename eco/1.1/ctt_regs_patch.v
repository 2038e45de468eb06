// ctt_top release 1.1: the new next state of the registers whose function
// changes, as a patch on their release 1.0 data inputs. Ports name the
// routed netlist's pins: REGISTER/QN is a register's output, REGISTER/D
// the net now on its data input, and REGISTER/D_new what replaces it.
//
// In release 1.0 an aligned read of 0x0080 to 0x008C finds no register and
// registers read data 0 with SLVERR, and a full-strobe write there answers
// SLVERR. Release 1.1 maps these addresses to EXPIRY_COUNT_N, so the read
// data takes the counter, and both responses turn to OKAY. Every other
// access keeps its release 1.0 next state.
module ctt_regs_patch (
  input  \u_regs.s_axi_arready$_SDFF_PP0_/QN ,
  input  \u_regs.s_axi_awready$_SDFF_PP0_/QN ,
  input  \u_regs.table_wait$_SDFF_PP0_/QN ,
  input  \u_regs.access_strobe_full$_DFFE_PP_/QN ,
  input  \u_regs.access_address[0]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[1]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[2]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[3]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[4]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[5]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[6]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[7]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[8]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[9]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[10]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[11]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[12]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[13]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[14]$_DFFE_PP_/QN ,
  input  \u_regs.access_address[15]$_DFFE_PP_/QN ,
  input  \u_regs.expiry_count[0]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[1]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[2]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[3]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[4]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[5]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[6]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[7]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[8]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[9]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[10]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[11]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[12]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[13]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[14]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[15]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[16]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[17]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[18]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[19]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[20]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[21]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[22]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[23]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[24]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[25]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[26]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[27]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[28]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[29]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[30]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[31]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[32]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[33]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[34]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[35]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[36]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[37]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[38]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[39]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[40]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[41]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[42]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[43]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[44]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[45]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[46]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[47]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[48]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[49]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[50]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[51]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[52]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[53]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[54]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[55]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[56]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[57]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[58]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[59]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[60]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[61]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[62]$_SDFFE_PP0P_/QN ,
  input  \u_regs.expiry_count[63]$_SDFFE_PP0P_/QN ,
  input  \u_regs.s_axi_rdata[0]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[1]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[2]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[3]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[4]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[5]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[6]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[7]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[8]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[9]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[10]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[11]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[12]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[13]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[14]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rdata[15]$_DFFE_PP_/D ,
  input  \u_regs.s_axi_rresp[1]$_SDFFE_PP0P_/D ,
  input  \u_regs.s_axi_bresp[1]$_SDFFE_PP0P_/D ,
  output \u_regs.s_axi_rdata[0]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[1]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[2]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[3]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[4]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[5]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[6]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[7]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[8]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[9]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[10]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[11]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[12]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[13]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[14]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rdata[15]$_DFFE_PP_/D_new ,
  output \u_regs.s_axi_rresp[1]$_SDFFE_PP0P_/D_new ,
  output \u_regs.s_axi_bresp[1]$_SDFFE_PP0P_/D_new 
);

  wire [15:0] address = ~{\u_regs.access_address[15]$_DFFE_PP_/QN , \u_regs.access_address[14]$_DFFE_PP_/QN , \u_regs.access_address[13]$_DFFE_PP_/QN , \u_regs.access_address[12]$_DFFE_PP_/QN , \u_regs.access_address[11]$_DFFE_PP_/QN , \u_regs.access_address[10]$_DFFE_PP_/QN , \u_regs.access_address[9]$_DFFE_PP_/QN , \u_regs.access_address[8]$_DFFE_PP_/QN , \u_regs.access_address[7]$_DFFE_PP_/QN , \u_regs.access_address[6]$_DFFE_PP_/QN , \u_regs.access_address[5]$_DFFE_PP_/QN , \u_regs.access_address[4]$_DFFE_PP_/QN , \u_regs.access_address[3]$_DFFE_PP_/QN , \u_regs.access_address[2]$_DFFE_PP_/QN , \u_regs.access_address[1]$_DFFE_PP_/QN , \u_regs.access_address[0]$_DFFE_PP_/QN };
  wire [63:0] count = ~{\u_regs.expiry_count[63]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[62]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[61]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[60]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[59]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[58]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[57]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[56]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[55]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[54]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[53]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[52]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[51]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[50]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[49]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[48]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[47]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[46]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[45]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[44]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[43]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[42]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[41]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[40]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[39]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[38]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[37]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[36]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[35]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[34]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[33]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[32]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[31]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[30]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[29]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[28]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[27]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[26]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[25]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[24]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[23]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[22]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[21]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[20]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[19]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[18]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[17]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[16]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[15]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[14]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[13]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[12]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[11]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[10]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[9]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[8]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[7]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[6]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[5]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[4]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[3]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[2]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[1]$_SDFFE_PP0P_/QN , \u_regs.expiry_count[0]$_SDFFE_PP0P_/QN };
  wire read_accept = ~\u_regs.s_axi_arready$_SDFF_PP0_/QN ;
  wire write_accept = ~\u_regs.s_axi_awready$_SDFF_PP0_/QN ;
  wire table_wait = ~\u_regs.table_wait$_SDFF_PP0_/QN ;
  wire strobe_full = ~\u_regs.access_strobe_full$_DFFE_PP_/QN ;
  wire [15:0] rdata_old = {\u_regs.s_axi_rdata[15]$_DFFE_PP_/D , \u_regs.s_axi_rdata[14]$_DFFE_PP_/D , \u_regs.s_axi_rdata[13]$_DFFE_PP_/D , \u_regs.s_axi_rdata[12]$_DFFE_PP_/D , \u_regs.s_axi_rdata[11]$_DFFE_PP_/D , \u_regs.s_axi_rdata[10]$_DFFE_PP_/D , \u_regs.s_axi_rdata[9]$_DFFE_PP_/D , \u_regs.s_axi_rdata[8]$_DFFE_PP_/D , \u_regs.s_axi_rdata[7]$_DFFE_PP_/D , \u_regs.s_axi_rdata[6]$_DFFE_PP_/D , \u_regs.s_axi_rdata[5]$_DFFE_PP_/D , \u_regs.s_axi_rdata[4]$_DFFE_PP_/D , \u_regs.s_axi_rdata[3]$_DFFE_PP_/D , \u_regs.s_axi_rdata[2]$_DFFE_PP_/D , \u_regs.s_axi_rdata[1]$_DFFE_PP_/D , \u_regs.s_axi_rdata[0]$_DFFE_PP_/D };
  wire [15:0] rdata_new;

  // EXPIRY_COUNT_N decode
  wire expiry_access = address[15:4] == 12'h008 && address[1:0] == 2'b00;
  wire [15:0] expiry_value = count[address[3:2] * 16 +: 16];
  wire expiry_read = read_accept && !table_wait && expiry_access;
  wire expiry_write = write_accept && strobe_full && expiry_access;

  // read data, and OKAY in place of SLVERR
  assign rdata_new = rdata_old | ({16{expiry_read}} & expiry_value);
  assign \u_regs.s_axi_rdata[0]$_DFFE_PP_/D_new = rdata_new[0];
  assign \u_regs.s_axi_rdata[1]$_DFFE_PP_/D_new = rdata_new[1];
  assign \u_regs.s_axi_rdata[2]$_DFFE_PP_/D_new = rdata_new[2];
  assign \u_regs.s_axi_rdata[3]$_DFFE_PP_/D_new = rdata_new[3];
  assign \u_regs.s_axi_rdata[4]$_DFFE_PP_/D_new = rdata_new[4];
  assign \u_regs.s_axi_rdata[5]$_DFFE_PP_/D_new = rdata_new[5];
  assign \u_regs.s_axi_rdata[6]$_DFFE_PP_/D_new = rdata_new[6];
  assign \u_regs.s_axi_rdata[7]$_DFFE_PP_/D_new = rdata_new[7];
  assign \u_regs.s_axi_rdata[8]$_DFFE_PP_/D_new = rdata_new[8];
  assign \u_regs.s_axi_rdata[9]$_DFFE_PP_/D_new = rdata_new[9];
  assign \u_regs.s_axi_rdata[10]$_DFFE_PP_/D_new = rdata_new[10];
  assign \u_regs.s_axi_rdata[11]$_DFFE_PP_/D_new = rdata_new[11];
  assign \u_regs.s_axi_rdata[12]$_DFFE_PP_/D_new = rdata_new[12];
  assign \u_regs.s_axi_rdata[13]$_DFFE_PP_/D_new = rdata_new[13];
  assign \u_regs.s_axi_rdata[14]$_DFFE_PP_/D_new = rdata_new[14];
  assign \u_regs.s_axi_rdata[15]$_DFFE_PP_/D_new = rdata_new[15];
  assign \u_regs.s_axi_rresp[1]$_SDFFE_PP0P_/D_new = \u_regs.s_axi_rresp[1]$_SDFFE_PP0P_/D  && !expiry_read;
  assign \u_regs.s_axi_bresp[1]$_SDFFE_PP0P_/D_new = \u_regs.s_axi_bresp[1]$_SDFFE_PP0P_/D  && !expiry_write;

endmodule
