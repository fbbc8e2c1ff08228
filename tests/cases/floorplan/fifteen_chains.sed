# input: settings
# expect: settings/scan_clocks
s/^set scan_clocks {clk 16 ring_clk 1}/set scan_clocks {clk 15 ring_clk 1}/
