{"verdict": "INCONCLUSIVE", "exit_code": 2, "end": "fail", "why": "compare points differ or are open under the pairs of names", "reasons": [{"code": "points-left", "detail": "under the pairs that names give, 3 compare points seem to differ and 0 are not decided", "objects_count": 3, "objects": ["differs u_iw.entry_valid[3]$_SDFFE_PP0P_:data", "differs u_ba.u_replay.tail[1]$_SDFF_PP0_:data", "differs u_lc.group_bound[2][4]$_DFF_P_:data"]}], "comparison": {"differences_found": 0, "differences": []}}
