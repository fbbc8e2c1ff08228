# input: settings
# expect: settings/signal_layer_max
s/^set signal_layer_max M7/set signal_layer_max M8/
