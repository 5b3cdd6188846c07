# ============================================================================
# __init__.py  Reference model package of ddc_channel
# ============================================================================

from .ddc_model import Channel, LATENCY, unpack_word
