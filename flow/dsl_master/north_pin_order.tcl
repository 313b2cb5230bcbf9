# north edge, west to east: the motion-control core's placed pin order, which the core's own layout
# follows, so it does not change with this block's floorplan
set north_pin_order {
  ahb_hsel
  ahb_haddr[0] ahb_haddr[1] ahb_haddr[2] ahb_haddr[3] ahb_haddr[4] ahb_haddr[5] ahb_haddr[6] ahb_haddr[7]
  ahb_haddr[8] ahb_haddr[9] ahb_haddr[10] ahb_haddr[11] ahb_haddr[12] ahb_haddr[13] ahb_haddr[14]
  ahb_htrans[0] ahb_htrans[1]
  ahb_hwrite
  ahb_hsize[0] ahb_hsize[1] ahb_hsize[2]
  ahb_hwdata[0] ahb_hwdata[1] ahb_hwdata[2] ahb_hwdata[3] ahb_hwdata[4] ahb_hwdata[5] ahb_hwdata[6] ahb_hwdata[7]
  ahb_hwdata[8] ahb_hwdata[9] ahb_hwdata[10] ahb_hwdata[11] ahb_hwdata[12] ahb_hwdata[13] ahb_hwdata[14] ahb_hwdata[15]
  ahb_hwdata[16] ahb_hwdata[17] ahb_hwdata[18] ahb_hwdata[19] ahb_hwdata[20] ahb_hwdata[21] ahb_hwdata[22] ahb_hwdata[23]
  ahb_hwdata[24] ahb_hwdata[25] ahb_hwdata[26] ahb_hwdata[27] ahb_hwdata[28] ahb_hwdata[29] ahb_hwdata[30] ahb_hwdata[31]
  ahb_hready ahb_hreadyout ahb_hresp
  ahb_hrdata[0] ahb_hrdata[1] ahb_hrdata[2] ahb_hrdata[3] ahb_hrdata[4] ahb_hrdata[5] ahb_hrdata[6] ahb_hrdata[7]
  ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[10] ahb_hrdata[11] ahb_hrdata[12] ahb_hrdata[13] ahb_hrdata[14] ahb_hrdata[15]
  ahb_hrdata[16] ahb_hrdata[17] ahb_hrdata[18] ahb_hrdata[19] ahb_hrdata[20] ahb_hrdata[21] ahb_hrdata[22] ahb_hrdata[23]
  ahb_hrdata[24] ahb_hrdata[25] ahb_hrdata[26] ahb_hrdata[27] ahb_hrdata[28] ahb_hrdata[29] ahb_hrdata[30] ahb_hrdata[31]
  sync_strobe
  cl_req_valid cl_req_ready
  cl_req_axis[0] cl_req_axis[1] cl_req_axis[2]
  cl_req_age[0] cl_req_age[1] cl_req_age[2] cl_req_age[3] cl_req_age[4] cl_req_age[5]
  cl_rsp_valid
  cl_rsp_data[0] cl_rsp_data[1] cl_rsp_data[2] cl_rsp_data[3] cl_rsp_data[4] cl_rsp_data[5] cl_rsp_data[6] cl_rsp_data[7]
  cl_rsp_data[8] cl_rsp_data[9] cl_rsp_data[10] cl_rsp_data[11] cl_rsp_data[12] cl_rsp_data[13] cl_rsp_data[14] cl_rsp_data[15]
  cl_rsp_data[16] cl_rsp_data[17] cl_rsp_data[18] cl_rsp_data[19] cl_rsp_data[20] cl_rsp_data[21] cl_rsp_data[22] cl_rsp_data[23]
  cl_rsp_data[24] cl_rsp_data[25] cl_rsp_data[26] cl_rsp_data[27] cl_rsp_data[28] cl_rsp_data[29] cl_rsp_data[30] cl_rsp_data[31]
  cl_rsp_data[32] cl_rsp_data[33] cl_rsp_data[34] cl_rsp_data[35] cl_rsp_data[36] cl_rsp_data[37] cl_rsp_data[38] cl_rsp_data[39]
  cl_rsp_data[40] cl_rsp_data[41] cl_rsp_data[42] cl_rsp_data[43] cl_rsp_data[44] cl_rsp_data[45] cl_rsp_data[46] cl_rsp_data[47]
  cl_rsp_data[48] cl_rsp_data[49] cl_rsp_data[50] cl_rsp_data[51] cl_rsp_data[52] cl_rsp_data[53] cl_rsp_data[54] cl_rsp_data[55]
  cl_rsp_data[56] cl_rsp_data[57] cl_rsp_data[58] cl_rsp_data[59] cl_rsp_data[60] cl_rsp_data[61] cl_rsp_data[62] cl_rsp_data[63]
  cl_rsp_data[64] cl_rsp_data[65] cl_rsp_data[66] cl_rsp_data[67] cl_rsp_data[68] cl_rsp_data[69] cl_rsp_data[70] cl_rsp_data[71]
  cl_rsp_data[72] cl_rsp_data[73] cl_rsp_data[74] cl_rsp_data[75] cl_rsp_data[76] cl_rsp_data[77] cl_rsp_data[78] cl_rsp_data[79]
  cl_rsp_data[80] cl_rsp_data[81] cl_rsp_data[82] cl_rsp_data[83] cl_rsp_data[84] cl_rsp_data[85] cl_rsp_data[86] cl_rsp_data[87]
  cl_rsp_data[88] cl_rsp_data[89] cl_rsp_data[90] cl_rsp_data[91] cl_rsp_data[92] cl_rsp_data[93] cl_rsp_data[94] cl_rsp_data[95]
  cl_rsp_data[96] cl_rsp_data[97] cl_rsp_data[98] cl_rsp_data[99] cl_rsp_data[100] cl_rsp_data[101] cl_rsp_data[102] cl_rsp_data[103]
  cl_rsp_data[104] cl_rsp_data[105] cl_rsp_data[106] cl_rsp_data[107] cl_rsp_data[108] cl_rsp_data[109] cl_rsp_data[110] cl_rsp_data[111]
  cl_rsp_data[112] cl_rsp_data[113] cl_rsp_data[114] cl_rsp_data[115] cl_rsp_data[116] cl_rsp_data[117] cl_rsp_data[118] cl_rsp_data[119]
  cl_rsp_data[120] cl_rsp_data[121] cl_rsp_data[122] cl_rsp_data[123] cl_rsp_data[124] cl_rsp_data[125] cl_rsp_data[126] cl_rsp_data[127]
  cl_fault[0] cl_fault[1] cl_fault[2] cl_fault[3] cl_fault[4] cl_fault[5] cl_fault[6] cl_fault[7]
}
