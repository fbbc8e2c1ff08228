{"verdict": "NOT-EQUIVALENT", "exit_code": 1, "end": "fail", "why": "the designs differ at u_sr.u_column[0].u_ram.u_macro.ren_in in frame 168; suspect cell _126483_ (NOR2x1_ASAP7_75t_L)", "comparison": {"differences_found": 1, "differences": [{"index": 0, "golden": "u_sr.u_column[0].u_ram.u_macro.ren_in", "candidate": "u_sr.u_column[0].u_ram.u_macro.ren_in", "frames": 168}]}}
