set north_pin_order {
  sync_strobe
  ahb_hsel
  ahb_hrdata[0]
  cl_req_valid
  cl_rsp_valid
  cl_rsp_data[0]
  cl_rsp_data[31]
  cl_rsp_data[32]
  cl_rsp_data[63]
  cl_rsp_data[64]
  cl_rsp_data[95]
  cl_rsp_data[96]
  cl_rsp_data[127]
  cl_fault[0]
}
