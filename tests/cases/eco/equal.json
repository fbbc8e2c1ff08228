{"verdict": "EQUIVALENT", "exit_code": 0, "end": "pass", "why": "", "comparison": {"differences_found": 0, "differences": []}}
