# input: def
# expect: macros/orientation
/^    - u_rr\.u_bank\\\[2\\\]\.u_ram\.u_macro fakeregfile_64x64/ s/ N ;$/ W ;/
