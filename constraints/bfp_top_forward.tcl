# Forwarded core clock against the west port registers

# The decoders and the writer take core_clk_out, while the west budgets count from the mean
# clock arrival at our port registers. The rising edge at the cell that drives the pin must lie
# within 30 ps of that mean. The timer takes no path constraint on a pin of the clock network
# (an earlier set_max_delay and set_min_delay there were dropped as invalid endpoints), so the
# window is measured instead: the flow places the pin's buffer on the tree by it, and the flat
# timing check reports it. The clock itself is the generated clock on the port.
