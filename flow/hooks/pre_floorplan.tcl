# ABC's buffers go before the outline is sized, so that utilization counts the logic alone.
remove_buffers
