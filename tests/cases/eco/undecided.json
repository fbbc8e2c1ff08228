{"verdict": "INCONCLUSIVE", "exit_code": 2, "end": "budget", "why": "the wall-clock budget ran out", "comparison": {"differences_found": 0, "differences": []}}
