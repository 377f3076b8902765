# ============================================================================
# views.mk
# Router command line of the views and stage slack
# ============================================================================

# Each view is written in a session of its own. The thread count is pinned
# so that the views can run beside other jobs.
VIEWS_THREADS    ?= 3
VIEWS_ROUTER      = $(PNR_TOOL) -no_splash -exit -threads $(VIEWS_THREADS)

# The router's stamp on the first line of each view it writes
VIEWS_STAMP_LINE  = generated-by: [^*]*[^* ]
