# The ring reset no longer opens the shift register's clock gate, so the register keeps its
# power-up state through the reset.
s/assign shift_enable = ~ring_rst_n | /assign shift_enable = /
