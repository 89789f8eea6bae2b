# =============================================================================
# __init__.py  zaurak-ics reference model package
# =============================================================================
"""Reference model of zaurak-ics; see model.zaurak_model for the API."""

from .zaurak_model import (
    LATENCY,
    CoreIn,
    Cycle,
    Frame,
    HostIn,
    RegisterHost,
    Transfer,
    ZaurakModel,
    clamp_limit,
    csgn,
    frost_update,
    pack_rx,
    pack_tx,
    rnd,
    sat16,
    signed,
    steering_matrix,
    unpack_rx,
    unpack_tx,
)

__all__ = [
    "LATENCY",
    "CoreIn",
    "Cycle",
    "Frame",
    "HostIn",
    "RegisterHost",
    "Transfer",
    "ZaurakModel",
    "clamp_limit",
    "csgn",
    "frost_update",
    "pack_rx",
    "pack_tx",
    "rnd",
    "sat16",
    "signed",
    "steering_matrix",
    "unpack_rx",
    "unpack_tx",
]
