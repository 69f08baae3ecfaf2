{
  "verdict": "NOT-EQUIVALENT",
  "diagnosis": {
    "failing_found": 1,
    "undecided": 1,
    "failing": [{"golden": "_1_[0]:data", "candidate": "u_ahb_regs.hresp_q$_SDFFE_PP0P_:data"}],
    "unmatched": [],
    "open": []
  }
}
