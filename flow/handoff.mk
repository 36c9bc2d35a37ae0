# Hand-off to chip integration: every view of both levels, and the pin order page

# views of both levels from their final databases
views: partition-gds partition-views top-gds top-views

.PHONY: views
