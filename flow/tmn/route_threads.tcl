# Detailed routing on a fixed thread count (TMN_ROUTE_THREADS in flow/tmn/config.mk)
set_thread_count $::env(TMN_ROUTE_THREADS)
