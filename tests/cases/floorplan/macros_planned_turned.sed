# input: settings
# expect: macros/fin_direction
s/^set macro_orient R0 /set macro_orient R90/
