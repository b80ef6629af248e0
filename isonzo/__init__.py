"""Post-route timing ECO for routed IHP SG13G2 blocks."""

__version__ = "3.0.0"
