# =============================================================================
# sync_orders.mk  Top bench with the synchronizer model
# =============================================================================

SYNC_ORDERS_WORK ?= build/sync_orders
SYNC_ORDERS_JOBS ?= 4
SYNC_ORDERS_DESIGN ?= designs/ganymede_mxu.json

.PHONY: sync-orders

# The work folder is relative, so that a copy of the project builds in its own.
sync-orders:
	$(PYTHON) scripts/sync_orders.py --work $(SYNC_ORDERS_WORK) --design $(SYNC_ORDERS_DESIGN) --jobs $(SYNC_ORDERS_JOBS)
