{
  "verdict": "NOT-EQUIVALENT",
  "diagnosis": {
    "failing_found": 1,
    "undecided": 0,
    "failing": [{"golden": "ahb_hresp", "candidate": "ahb_hresp:output"}],
    "unmatched": [],
    "open": []
  }
}
