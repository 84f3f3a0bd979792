"""Beguinet-IEC reference model."""
