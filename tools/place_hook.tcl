# Placement settings of the router's own
# The crosstalk repair buffers nets that no limit or sign-off check asks for; at the top it added about
# 3,500 cells, most of them in the spine.
set_signoff_parts -noise_cures 0
