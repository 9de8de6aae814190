# layout tool sessions of the hand-off views, which scripts/views.mk includes
VIEWS_LAYOUT_TOOL = env VIEWS_SESSION_TCL=tools/views_session.tcl \
  $(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit
