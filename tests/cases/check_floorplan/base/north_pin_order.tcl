set north_pin_order {
  ahb_hsel
  ahb_hrdata[0]
  sync_strobe
  cl_req_valid
  cl_rsp_valid
  cl_rsp_data[0]
  cl_fault[0]
}
