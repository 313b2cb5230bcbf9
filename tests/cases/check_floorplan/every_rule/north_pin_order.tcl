set north_pin_order {
  ahb_hsel
  sync_strobe
  cl_req_valid
}
