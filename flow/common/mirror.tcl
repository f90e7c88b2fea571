# =============================================================================
# mirror.tcl
# Cell mirroring on the legalized lane
# =============================================================================

# optimize_mirroring visits its candidates in an order that follows the nets'
# memory addresses. Any multithreaded step ahead of it in the session, a
# timing update included, can change them, and two placements of one
# checkout mirrored two flops differently (runs L14 and L15). The database
# is read and mirrored with nothing else in the session.
read_db $::env(BUILD_DIR)/4_2_legal.odb
optimize_mirroring
write_db $::env(BUILD_DIR)/4_3_mirror.odb
